// Output register, the last stage
module stream_output
  import shimoni_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  beat_tag_t          in_tag,
  input  logic signed [23:0] strain,
  input  logic [7:0]         quality,
  input  logic               ok,

  output logic [31:0]        m_axis_tdata,
  output logic               m_axis_tvalid,
  output logic               m_axis_tlast
);

  // TLAST is a control output, so it is reset with TVALID and never unknown
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else begin
      m_axis_tvalid <= in_valid;
      if (in_valid) begin
        m_axis_tlast <= in_tag.last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      m_axis_tdata <= (ok && in_tag.enable) ? {quality, strain} : '0;
    end
  end

endmodule
