// Clock gate enables, one cycle ahead of each section. A beat that entered at
// stage 0 is at stage n exactly n cycles later, so a saturating count of cycles
// since the last input beat tells whether a beat can still be at or before the
// last stage of a section.
module section_enables #(
  parameter int BackLast = 29
) (
  input  logic clk,
  input  logic rst_n,
  input  logic s_axis_tvalid,
  output logic enable_front,
  output logic enable_arith,
  output logic enable_unwrap,
  output logic enable_back
);

  localparam int FrontLast = 2;
  localparam int ArithLast = 16;
  // Two more cycles than the unwrapper so that a held write drains
  localparam int UnwrapLast = 21;

  localparam logic [5:0] CountMax = '1;

  logic [5:0] count;

  // Cycles since the last beat
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= CountMax;
    end else if (s_axis_tvalid) begin
      count <= '0;
    end else if (count != CountMax) begin
      count <= count + 1'b1;
    end
  end

  // Enables for the next edge. The gates stay open while the core is in
  // reset, so that every valid bit behind them is cleared even when the reset
  // arrives with the gates shut.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_front <= 1'b1;
      enable_arith <= 1'b1;
      enable_unwrap <= 1'b1;
      enable_back <= 1'b1;
    end else begin
      enable_front <= s_axis_tvalid || count < 6'(FrontLast);
      enable_arith <= s_axis_tvalid || count < 6'(ArithLast);
      enable_unwrap <= s_axis_tvalid || count < 6'(UnwrapLast);
      enable_back <= s_axis_tvalid || count < 6'(BackLast);
    end
  end

endmodule
