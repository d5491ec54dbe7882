module chest_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic [15:0] pivot,
  output logic [14:0] reciprocal,
  output logic [3:0]  exponent
);

  // RECIP[i] = floor(2^29 / (2^14 + 128 i + 64) + 1/2)
  function automatic logic [127:0][14:0] build_table();
    logic [127:0][14:0] entries;
    for (int i = 0; i < 128; i++) begin
      entries[i] = 15'((32'd1073741824 + 32'd16448 + 32'd128 * 32'(i)) / (32'd32896 + 32'd256 * 32'(i)));
    end
    return entries;
  endfunction

  localparam logic [127:0][14:0] TABLE = build_table();

  logic [14:0] magnitude;
  logic [3:0]  leading;
  logic [6:0]  index;
  logic        index_valid_q;
  logic [14:0] magnitude_q;
  logic [3:0]  leading_q;

  // leading one of max(pivot, 1)
  assign magnitude = (pivot[15] || pivot[14:0] == 15'd0) ? 15'd1 : pivot[14:0];

  always_comb begin
    leading = 4'd0;
    for (int b = 1; b < 15; b++) begin
      if (magnitude[b]) begin
        leading = 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      index_valid_q <= 1'b0;
    end else begin
      index_valid_q <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      magnitude_q <= magnitude;
      leading_q <= leading;
    end
  end

  // normalize and look up
  assign index = 7'((magnitude_q << (4'd14 - leading_q)) >> 7);

  always_ff @(posedge clk) begin
    if (index_valid_q) begin
      reciprocal <= TABLE[index];
      exponent <= leading_q;
    end
  end

endmodule
