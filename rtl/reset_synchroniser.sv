// Reset synchroniser, asynchronous assert and release through two flops
module reset_synchroniser (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_n_sync,
  output logic reset_n_flop
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Scan bypass, the pin drives the flops directly
  assign reset_n_sync = test_mode ? reset_n : stage[1];

  // Output flop ahead of the bypass, for crossings out of this domain
  assign reset_n_flop = stage[1];

endmodule
