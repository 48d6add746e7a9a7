// Least-squares slope of the unwrapped phase over a window of bins.
// The window is the input plus Window - 1 registers that shift on every clock
// edge, so a gap or a bad beat stays visible as a cleared entry. Once output
// bin j sits Window/2 entries behind the newest one, stage A forms the pair
// differences, stage B weights them and adds them in pairs, and stage C sums.
module differentiator
  import shimoni_pkg::*;
#(
  parameter int Window = 16
) (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  beat_tag_t           in_tag,
  input  logic [23:0]         unwrapped,
  input  logic [7:0]          quality,

  output logic                out_valid,
  output beat_tag_t           out_tag,
  output logic signed [33:0]  slope,
  output logic [7:0]          quality_min,
  output logic                window_ok
);

  localparam int Pairs = Window / 2;
  localparam int Groups = (Pairs + 1) / 2;
  localparam int MinGroups = (Pairs + 3) / 4;
  localparam int Delay = Pairs + 3;

  // valid and tag delay line
  logic [Delay-1:0] valid_line;
  beat_tag_t        tag_line [Delay];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_line <= '0;
    end else begin
      valid_line <= {valid_line[Delay-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      tag_line[0] <= in_tag;
    end
  end

  for (genvar i = 1; i < Delay; i++) begin : g_tag
    always_ff @(posedge clk) begin
      if (valid_line[i-1]) begin
        tag_line[i] <= tag_line[i-1];
      end
    end
  end

  assign out_valid = valid_line[Delay-1];
  assign out_tag = tag_line[Delay-1];

  // window shift register
  logic [23:0]       history_phase [Window-1];
  logic [7:0]        history_quality [Window-1];
  logic [Window-2:0] history_ok;
  logic              in_ok;

  assign in_ok = in_valid && in_tag.good;

  // The window flags have no reset. After a core reset the newest bin must
  // reach Window - 1 again, and by then every entry has been refilled.
  always_ff @(posedge clk) begin
    history_ok <= {history_ok[Window-3:0], in_ok};
    history_phase[0] <= unwrapped;
    history_quality[0] <= quality;
    for (int i = 1; i < Window - 1; i++) begin
      history_phase[i] <= history_phase[i-1];
      history_quality[i] <= history_quality[i-1];
    end
  end

  // entry 0 is the newest bin, entry Window - 1 the oldest
  logic [23:0] entry_phase [Window];
  logic [7:0]  entry_quality [Window];

  always_comb begin
    entry_phase[0] = unwrapped;
    entry_quality[0] = quality;
    for (int i = 1; i < Window; i++) begin
      entry_phase[i] = history_phase[i-1];
      entry_quality[i] = history_quality[i-1];
    end
  end

  // stage A, pair differences and pair minima
  logic signed [23:0] difference [Pairs];
  logic [7:0]         pair_min [Pairs];
  logic               ok_pairs;

  always_ff @(posedge clk) begin
    if (valid_line[Pairs-1]) begin
      ok_pairs <= in_ok && (&history_ok) && (in_tag.bin >= BinBits'(Window - 1));
      for (int p = 0; p < Pairs; p++) begin
        difference[p] <= entry_phase[p] - entry_phase[Window-1-p];
        if (entry_quality[p] < entry_quality[Window-1-p]) begin
          pair_min[p] <= entry_quality[p];
        end else begin
          pair_min[p] <= entry_quality[Window-1-p];
        end
      end
    end
  end

  // stage B, weights and first adds
  logic signed [29:0] weighted [Pairs];
  logic signed [29:0] partial_sum_next [Groups];
  logic [7:0]         group_min_next [MinGroups];

  always_comb begin
    for (int g = 0; g < Groups; g++) begin
      partial_sum_next[g] = '0;
    end
    for (int g = 0; g < MinGroups; g++) begin
      group_min_next[g] = 8'hff;
    end
    for (int p = 0; p < Pairs; p++) begin
      weighted[p] = 30'(difference[p]) * 30'(Window - 1 - 2 * p);
      partial_sum_next[p/2] = partial_sum_next[p/2] + weighted[p];
      if (pair_min[p] < group_min_next[p/4]) begin
        group_min_next[p/4] = pair_min[p];
      end
    end
  end

  logic signed [29:0] partial_sum [Groups];
  logic [7:0]         group_min [MinGroups];
  logic               ok_groups;

  always_ff @(posedge clk) begin
    if (valid_line[Pairs]) begin
      partial_sum <= partial_sum_next;
      group_min <= group_min_next;
      ok_groups <= ok_pairs;
    end
  end

  // stage C, total
  logic signed [33:0] total;
  logic [7:0]         lowest;

  always_comb begin
    total = '0;
    lowest = 8'hff;
    for (int g = 0; g < Groups; g++) begin
      total = total + 34'(partial_sum[g]);
    end
    for (int g = 0; g < MinGroups; g++) begin
      if (group_min[g] < lowest) begin
        lowest = group_min[g];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (valid_line[Pairs+1]) begin
      slope <= total;
      quality_min <= lowest;
      window_ok <= ok_groups;
    end
  end

endmodule
