module chest_sram_256x128 (
  input  logic         clk,
  input  logic         macro_clk,
  input  logic         en,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  output logic         request
);

  logic         enable_q;
  logic         write_q;
  logic [7:0]   address_q;
  logic [127:0] write_data_q;
  logic         read_q;
  logic [127:0] read_data;

  // request flops
  always_ff @(posedge clk) begin
    enable_q <= en;
    write_q <= en & we;
    read_q <= enable_q & ~write_q;
  end

  always_ff @(posedge clk) begin
    if (en) begin
      address_q <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (en & we) begin
      write_data_q <= wdata;
    end
  end

  fakeram_256x128 u_macro (
    .rd_out  (read_data),
    .addr_in (address_q),
    .we_in   (write_q),
    .wd_in   (write_data_q),
    .clk     (macro_clk),
    .ce_in   (enable_q)
  );

  // macro_clk is gated by request, so the macro takes only its access edges
  assign request = enable_q;

  // read data flops
  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata <= read_data;
    end
  end

endmodule
