// Reset from an all-unknown state on the gate-level netlist
`timescale 1ns / 1ps

module four_state_tb;

  parameter RESET_CYCLES = 8;
  parameter WATCH_CYCLES = 200;
  parameter READ_LIMIT = 16;
  parameter [31:0] ID_VALUE = 32'h53480100;

  // +tlast_with_tvalid samples m_axis_tlast only in cycles with
  // m_axis_tvalid high, where a receiver reads it.
  reg tlast_with_tvalid;
  initial tlast_with_tvalid = $test$plusargs("tlast_with_tvalid");

  // +stitched leaves scan_out out of the sampling
  reg stitched;
  initial stitched = $test$plusargs("stitched");

  reg        clk = 1'b0;
  reg        apb_clk = 1'b0;
  reg        rst_n = 1'b0;
  reg        apb_rst_n = 1'b0;
  reg [31:0] s_axis_tdata = 32'd0;
  reg        s_axis_tvalid = 1'b0;
  reg        s_axis_tlast = 1'b0;
  reg        apb_psel = 1'b0;
  reg        apb_penable = 1'b0;
  reg        apb_pwrite = 1'b0;
  reg [7:0]  apb_paddr = 8'd0;
  reg [31:0] apb_pwdata = 32'd0;
  reg        test_mode = 1'b0;
  reg        scan_en = 1'b0;
  reg [8:0]  scan_in = 9'd0;

  wire [31:0] m_axis_tdata;
  wire        m_axis_tvalid;
  wire        m_axis_tlast;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [8:0]  scan_out;

  shimoni dut (
    .clk(clk), .rst_n(rst_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tvalid(s_axis_tvalid), .s_axis_tlast(s_axis_tlast),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid), .m_axis_tlast(m_axis_tlast),
    .apb_clk(apb_clk), .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr), .apb_pwdata(apb_pwdata), .apb_prdata(apb_prdata),
    .apb_pready(apb_pready), .apb_pslverr(apb_pslverr),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  always #6.1035 clk = ~clk;
  always #10 apb_clk = ~apb_clk;

  // Sampling starts at the first edge of the reset, since the outputs must
  // be known while the block is held in reset too. Counters 2 to 10 are
  // scan_out, which is sampled only while its chain is tied off: once the
  // chains are stitched it shows the last flop of a chain, and data flops
  // have no reset.
  localparam OUTPUTS = 13;
  integer samples = 0;
  integer unknowns = 0;
  integer unknown_count [0:OUTPUTS-1];
  integer output_index;
  integer bit_index;

  initial
    for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1)
      unknown_count[output_index] = 0;

  function [8*16-1:0] output_name(input integer index);
    case (index)
      0: output_name = "m_axis_tvalid";
      1: output_name = "m_axis_tlast";
      11: output_name = "apb_pready";
      12: output_name = "apb_pslverr";
      default: output_name = {"scan_out[", 8'h30 + index[7:0] - 8'd2, "]"};
    endcase
  endfunction

  task sample(input integer index, input value);
    begin
      samples = samples + 1;
      if (value !== 1'b0 && value !== 1'b1) begin
        unknowns = unknowns + 1;
        unknown_count[index] = unknown_count[index] + 1;
        if (unknown_count[index] == 1)
          $display("four_state: %0s first %b at %0t ps", output_name(index), value, $time);
      end
    end
  endtask

  always @(posedge clk) begin
    sample(0, m_axis_tvalid);
    if (!tlast_with_tvalid || m_axis_tvalid === 1'b1)
      sample(1, m_axis_tlast);
    if (!stitched)
      for (bit_index = 0; bit_index < 9; bit_index = bit_index + 1)
        sample(2 + bit_index, scan_out[bit_index]);
  end

  always @(posedge apb_clk) begin
    sample(11, apb_pready);
    sample(12, apb_pslverr);
  end

  // reset, watch, then one read of ID
  integer cycle;
  integer waited;
  reg     read_done = 1'b0;
  reg     read_good = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(negedge clk);
    @(negedge apb_clk);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    for (cycle = 0; cycle < WATCH_CYCLES; cycle = cycle + 1)
      @(posedge clk);

    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_paddr = 8'h00;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    for (waited = 0; waited < READ_LIMIT && !read_done; waited = waited + 1) begin
      @(posedge apb_clk);
      if (apb_pready === 1'b1) begin
        read_done = 1'b1;
        read_good = apb_pslverr === 1'b0 && apb_prdata === ID_VALUE;
        $display("four_state: read ID gave %h, pslverr %b after %0d access cycles",
                 apb_prdata, apb_pslverr, waited + 1);
      end
    end
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    repeat (4) @(posedge apb_clk);

    if (!read_done)
      $display("four_state: read ID got no pready in %0d cycles", READ_LIMIT);
    for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1)
      if (unknown_count[output_index] > 0)
        $display("four_state: %0s unknown at %0d samples", output_name(output_index),
                 unknown_count[output_index]);
    $display("four_state: samples %0d unknown %0d read %0s",
             samples, unknowns, read_good ? "ok" : "bad");
    $finish;
  end

endmodule
