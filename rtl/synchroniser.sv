// Multi-flop synchroniser for signals crossing into this clock domain
module synchroniser #(
  parameter int                Stages     = 2,
  parameter int                Width      = 1,
  parameter logic [Width-1:0]  ResetValue = '0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [Width-1:0]  d,
  output logic [Width-1:0]  q
);

  logic [Stages-1:0][Width-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < Stages; i++) begin
        stage[i] <= ResetValue;
      end
    end else begin
      stage[0] <= d;
      for (int i = 1; i < Stages; i++) begin
        stage[i] <= stage[i-1];
      end
    end
  end

  assign q = stage[Stages-1];

endmodule
