// Copy of a sweep setting for the stage that uses it. The copy is loaded when
// the sweep's bin 0 reaches the stage before, Delay cycles after the start
// pulse, so that the tail of one sweep and the head of the next each see their
// own value.
module settings_copy #(
  parameter int               Width      = 8,
  parameter int               Delay      = 1,
  parameter logic [Width-1:0] ResetValue = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  input  logic [Width-1:0] value,
  output logic [Width-1:0] copy
);

  logic [Delay-1:0] first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first <= '0;
      copy <= ResetValue;
    end else begin
      first[0] <= start;
      for (int i = 1; i < Delay; i++) begin
        first[i] <= first[i-1];
      end
      if (first[Delay-1]) begin
        copy <= value;
      end
    end
  end

endmodule
