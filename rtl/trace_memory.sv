// Baseline and previous-trace memory control, stages 1 and 2. Bin bit 0 picks
// the even or odd macro and bits 9:1 the word. The read address goes to the
// macro straight from the stage-0 registers so it is sampled at edge 1, the
// data is captured at edge 2, and X is written back to the same bank at edge 2.
module trace_memory
  import shimoni_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  beat_tag_t   in_tag,
  input  logic [31:0] in_x,

  output logic        base_even_select,
  output logic        base_even_write,
  output logic [8:0]  base_even_address,
  output logic [31:0] base_even_write_data,
  input  logic [31:0] base_even_read_data,
  output logic        base_odd_select,
  output logic        base_odd_write,
  output logic [8:0]  base_odd_address,
  output logic [31:0] base_odd_write_data,
  input  logic [31:0] base_odd_read_data,
  output logic        prev_even_select,
  output logic        prev_even_write,
  output logic [8:0]  prev_even_address,
  output logic [31:0] prev_even_write_data,
  input  logic [31:0] prev_even_read_data,
  output logic        prev_odd_select,
  output logic        prev_odd_write,
  output logic [8:0]  prev_odd_address,
  output logic [31:0] prev_odd_write_data,
  input  logic [31:0] prev_odd_read_data,

  output logic        out_valid,
  output beat_tag_t   out_tag,
  output logic [31:0] out_x,
  output logic [31:0] out_base,
  output logic [31:0] out_prev
);

  logic        stage1_valid;
  beat_tag_t   stage1_tag;
  logic [31:0] stage1_x;

  logic [31:0] base_even_data;
  logic [31:0] base_odd_data;
  logic [31:0] prev_even_data;
  logic [31:0] prev_odd_data;

  logic       read_prev;
  logic       read_base;
  logic       write_prev;
  logic       write_base;
  logic       read_odd;
  logic       write_odd;
  logic [8:0] read_address;
  logic [8:0] write_address;

  // Read at edge 1, from stage 0
  assign read_prev = in_valid && in_tag.good;
  assign read_base = read_prev && !in_tag.capture;
  assign read_odd = in_tag.bin[0];
  assign read_address = in_tag.bin[BinBits-1:1];

  // Write at edge 2, from stage 1
  assign write_prev = stage1_valid && stage1_tag.good;
  assign write_base = write_prev && stage1_tag.capture;
  assign write_odd = stage1_tag.bin[0];
  assign write_address = stage1_tag.bin[BinBits-1:1];

  // Macro pins
  assign base_even_select = (read_base && !read_odd) || (write_base && !write_odd);
  assign base_even_write = write_base && !write_odd;
  assign base_even_address = base_even_write ? write_address : read_address;
  assign base_even_write_data = stage1_x;

  assign base_odd_select = (read_base && read_odd) || (write_base && write_odd);
  assign base_odd_write = write_base && write_odd;
  assign base_odd_address = base_odd_write ? write_address : read_address;
  assign base_odd_write_data = stage1_x;

  assign prev_even_select = (read_prev && !read_odd) || (write_prev && !write_odd);
  assign prev_even_write = write_prev && !write_odd;
  assign prev_even_address = prev_even_write ? write_address : read_address;
  assign prev_even_write_data = stage1_x;

  assign prev_odd_select = (read_prev && read_odd) || (write_prev && write_odd);
  assign prev_odd_write = write_prev && write_odd;
  assign prev_odd_address = prev_odd_write ? write_address : read_address;
  assign prev_odd_write_data = stage1_x;

  // Stage 1
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      stage1_tag <= in_tag;
      stage1_x <= in_x;
    end
  end

  // Stage 2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      out_tag <= stage1_tag;
      out_x <= stage1_x;
    end
  end

  // The macro read data holds only until 1 ns after the edge and arrives late in
  // the cycle, so the capture registers load on every edge with no enable mux.
  always_ff @(posedge clk) begin
    base_even_data <= base_even_read_data;
    base_odd_data <= base_odd_read_data;
    prev_even_data <= prev_even_read_data;
    prev_odd_data <= prev_odd_read_data;
  end

  assign out_base = out_tag.bin[0] ? base_odd_data : base_even_data;
  assign out_prev = out_tag.bin[0] ? prev_odd_data : prev_even_data;

  // Consecutive good beats use opposite banks, so a write never meets a read
  always_ff @(posedge clk) begin
    if (rst_n && read_prev && write_prev) begin
      assert (read_odd != write_odd)
        else $error("trace memory read and write meet on one bank");
    end
  end

endmodule
