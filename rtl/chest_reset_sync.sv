module chest_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic first_q;
  logic second_q;

  // asserts at once, releases on the second edge
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_q <= 1'b0;
      second_q <= 1'b0;
    end
    else begin
      first_q <= 1'b1;
      second_q <= first_q;
    end
  end

  assign rst_n_out = scan_mode ? rst_n_in : second_q;

endmodule
