module chest_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q <= '0;
      data_out <= '0;
    end
    else begin
      first_q <= data_in;
      data_out <= first_q;
    end
  end

endmodule
