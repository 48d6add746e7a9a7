`timescale 1ns/1ps

// Replays one case folder of tests/cases against shimoni and checks every output beat and APB answer.
module shimoni_tb;

  localparam int STREAM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 65537;
  localparam int APB_DEPTH = 4097;
  localparam int DRAIN_CYCLES = 64;
  localparam int WATCHDOG_CYCLES = 2000;
  localparam int SWEEP_BINS = 1024;
  localparam int APB_RESET_CYCLES = 4;
  localparam int PREADY_TIMEOUT = 64;
  localparam int SHOWN_ERRORS = 10;
  localparam real APB_PERIOD_NS = 20.0;
  localparam real DRIVE_DELAY_NS = 1.0;

  localparam logic [3:0] KIND_WRITE = 4'h1;
  localparam logic [3:0] KIND_READ = 4'h2;
  localparam logic [3:0] KIND_RESET = 4'h3;
  localparam logic [3:0] KIND_END = 4'hF;

  // design ports
  logic        clk = 1'b0;
  // Both reset pins start high and fall 1 ns into the run, so that every flop
  // with an asynchronous reset sees an edge whatever state it starts in.
  logic        rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic [31:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:0]  apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [8:0]  scan_out;

  shimoni dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (9'b0),
    .scan_out      (scan_out)
  );

  // case files
  logic [35:0]  stream_lines [STREAM_DEPTH];
  logic [95:0]  expected_beats [EXPECT_DEPTH];
  logic [159:0] apb_operations [APB_DEPTH];
  logic [31:0]  params [5];

  string test_name = "workload";
  real   period_ns = 12.207;
  int    stream_length = 0;
  int    expected_count = 0;
  int    apb_count = 0;
  int    window_bins = 0;
  bit    case_loaded = 1'b0;

  // run state
  int errors = 0;
  int clk_cycle = -1;
  int next_beat = 0;
  int observed_beats = 0;
  int apb_index = 0;
  bit core_armed = 1'b0;
  bit apb_armed = 1'b0;
  bit apb_done = 1'b0;

  // outputs seen just before each rising edge
  logic        sampled_pready = 1'b0;
  logic        sampled_pslverr = 1'b0;
  logic [31:0] sampled_prdata = '0;

  // figures
  int max_latency = -1;
  int max_sweep_cycles = -1;
  int sweep_beats = 0;
  int sweep_first_cycle = 0;
  int sweep_first_input = 0;

  function automatic void report_error(input string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("ERROR %s", message);
    else if (errors == SHOWN_ERRORS + 1)
      $display("ERROR further errors are counted but not shown");
  endfunction

  task automatic finish_run();
    if (case_loaded && expected_beats[next_beat] != '1)
      report_error($sformatf("%0d expected beats were never checked, the first due at cycle %0d",
                             expected_count - next_beat, expected_beats[next_beat][95:72]));
    if (case_loaded && !core_armed)
      report_error("the stream never resets the core, so no output was checked");

    $display("FIGURE window_bins %0d", window_bins);
    if (max_sweep_cycles >= 0)
      $display("FIGURE sweep_cycles %0d", max_sweep_cycles);
    if (max_latency >= 0)
      $display("FIGURE latency_cycles %0d", max_latency);
    if (params[1] != 0 || params[2] != 0 || params[3] != 0 || params[4] != 0) begin
      $display("FIGURE busy_start_ns %.3f", edge_time_ns(params[1]));
      $display("FIGURE busy_end_ns %.3f", edge_time_ns(params[2]));
      $display("FIGURE idle_start_ns %.3f", edge_time_ns(params[3]));
      $display("FIGURE idle_end_ns %.3f", edge_time_ns(params[4]));
    end

    if (errors != 0) begin
      $display("%0d errors in run %s", errors, test_name);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic real edge_time_ns(input logic [31:0] cycle);
    return (real'(cycle) + 0.5) * period_ns;
  endfunction

  // Case files
  function automatic bit load_case();
    string folder;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    folder = {"tests/cases/", test_name, "/"};
    $display("run %s, clk period %.3f ns", test_name, period_ns);

    $readmemh({folder, "params.hex"}, params);
    $readmemh({folder, "stream.hex"}, stream_lines);
    $readmemh({folder, "expect.hex"}, expected_beats);
    $readmemh({folder, "apb.hex"}, apb_operations);

    window_bins = int'(params[0][31:24]);
    stream_length = int'(params[0][23:0]);
    while (expected_count < EXPECT_DEPTH && expected_beats[expected_count] != '1)
      expected_count++;
    while (apb_count < APB_DEPTH && apb_operations[apb_count][135:132] != KIND_END)
      apb_count++;

    if (stream_length == 0 || stream_length > STREAM_DEPTH)
      report_error($sformatf("params.hex of run %s gives %0d stream lines", test_name, stream_length));
    if (expected_count == EXPECT_DEPTH)
      report_error($sformatf("expect.hex of run %s has no end line", test_name));
    if (apb_count == APB_DEPTH)
      report_error($sformatf("apb.hex of run %s has no end line", test_name));
    if (errors != 0)
      return 1'b0;

    $display("%0d stream lines, %0d output beats, %0d APB operations, W = %0d",
             stream_length, expected_count, apb_count, window_bins);
    return 1'b1;
  endfunction

  // Stream input
  task automatic apply_line(input int line);
    if (line < stream_length) begin
      {rst_n, s_axis_tlast, s_axis_tvalid, s_axis_tdata} = stream_lines[line][34:0];
    end else begin
      rst_n = stream_lines[stream_length - 1][34];
      {s_axis_tlast, s_axis_tvalid, s_axis_tdata} = '0;
    end
  endtask

  // Output figures. The n-th beat seen is paired with the n-th record, so a late beat shows in the figures.
  task automatic note_beat(input int cycle, input logic last);
    int input_cycle;

    if (observed_beats >= expected_count)
      return;
    input_cycle = int'(expected_beats[observed_beats][71:48]);
    if (cycle - input_cycle > max_latency)
      max_latency = cycle - input_cycle;

    if (sweep_beats == 0) begin
      sweep_first_cycle = cycle;
      sweep_first_input = input_cycle;
    end
    sweep_beats++;

    // Only sweeps that came in back to back count, so a sweep with a gap does not stretch the figure.
    if (last) begin
      if (sweep_beats == SWEEP_BINS && input_cycle - sweep_first_input == SWEEP_BINS - 1
          && cycle - sweep_first_cycle + 1 > max_sweep_cycles)
        max_sweep_cycles = cycle - sweep_first_cycle + 1;
      sweep_beats = 0;
    end
  endtask

  // Output check
  task automatic check_output(input int cycle);
    logic [95:0] record;
    logic        due;

    // outputs count from the edge after the first one that sees the core reset
    if (!core_armed) begin
      core_armed = !rst_n;
      return;
    end
    if (!rst_n)
      sweep_beats = 0;

    if ($isunknown({m_axis_tvalid, m_axis_tlast}))
      report_error($sformatf("cycle %0d: m_axis_tvalid or m_axis_tlast is unknown", cycle));

    record = expected_beats[next_beat];
    while (record != '1 && int'(record[95:72]) < cycle) begin
      report_error($sformatf("cycle %0d: expected beat tlast %0d tdata %08h (input cycle %0d) is missing",
                             record[95:72], record[32], record[31:0], record[71:48]));
      next_beat++;
      record = expected_beats[next_beat];
    end
    due = record != '1 && int'(record[95:72]) == cycle;

    if (m_axis_tvalid && !due) begin
      report_error($sformatf("cycle %0d: beat tlast %0d tdata %08h where none is expected",
                             cycle, m_axis_tlast, m_axis_tdata));
    end else if (m_axis_tvalid) begin
      if ({m_axis_tlast, m_axis_tdata} != record[32:0])
        report_error($sformatf("cycle %0d: expected tlast %0d tdata %08h (input cycle %0d), got tlast %0d tdata %08h",
                               cycle, record[32], record[31:0], record[71:48], m_axis_tlast, m_axis_tdata));
      next_beat++;
    end else if (due) begin
      report_error($sformatf("cycle %0d: expected beat tlast %0d tdata %08h (input cycle %0d) is missing",
                             cycle, record[32], record[31:0], record[71:48]));
      next_beat++;
    end

    if (m_axis_tvalid) begin
      note_beat(cycle, m_axis_tlast);
      observed_beats++;
    end
  endtask

  // Outputs are checked just before clk rises rather than at the edge, so the
  // check cannot race the design's own flops in a zero-delay netlist.
  task automatic run_stream();
    #(DRIVE_DELAY_NS);
    apply_line(0);
    for (int cycle = 0; cycle < stream_length + DRAIN_CYCLES; cycle++) begin
      #((real'(cycle) + 0.5) * period_ns - $realtime);
      check_output(cycle);
      clk = 1'b1;
      clk_cycle = cycle;

      #(DRIVE_DELAY_NS);
      apply_line(cycle + 1);

      #((real'(cycle) + 1.0) * period_ns - $realtime);
      clk = 1'b0;
    end
  endtask

  // APB clock
  task automatic run_apb_clock();
    for (int count = 0; ; count++) begin
      #((real'(count) + 0.5) * APB_PERIOD_NS - $realtime);
      sampled_pready = apb_pready;
      sampled_pslverr = apb_pslverr;
      sampled_prdata = apb_prdata;
      if (apb_armed && $isunknown({apb_pready, apb_pslverr}))
        report_error($sformatf("APB cycle %0d: apb_pready or apb_pslverr is unknown", count));
      apb_clk = 1'b1;

      #((real'(count) + 1.0) * APB_PERIOD_NS - $realtime);
      apb_clk = 1'b0;
    end
  endtask

  // APB master
  task automatic idle_bus();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic apb_transfer(input logic [159:0] operation);
    logic [3:0]  flags;
    logic [31:0] expected;
    logic [31:0] mask;
    int          waited;
    string       direction;
    string       name;

    flags = operation[131:128];
    expected = operation[87:56];
    mask = operation[55:24];
    direction = "read";
    if (operation[135:132] == KIND_WRITE)
      direction = "write";
    name = $sformatf("APB operation %0d (%s %02h, clk cycle %0d)", apb_index, direction, operation[127:120], clk_cycle);

    // setup phase
    #(DRIVE_DELAY_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = operation[135:132] == KIND_WRITE;
    apb_paddr = operation[127:120];
    apb_pwdata = operation[119:88];
    @(posedge apb_clk);

    // access phase
    #(DRIVE_DELAY_NS);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (!sampled_pready && waited < PREADY_TIMEOUT);

    if (!sampled_pready) begin
      report_error($sformatf("%s: no apb_pready in %0d cycles", name, PREADY_TIMEOUT));
      return;
    end
    if (flags[1] && sampled_pslverr != flags[0])
      report_error($sformatf("%s: expected pslverr %0d, got %0d", name, flags[0], sampled_pslverr));
    if (flags[2] && ((sampled_prdata ^ expected) & mask) != 0)
      report_error($sformatf("%s: expected prdata %08h under mask %08h, got %08h",
                             name, expected, mask, sampled_prdata));
  endtask

  task automatic apb_reset(input int length);
    #(DRIVE_DELAY_NS);
    idle_bus();
    apb_rst_n = 1'b0;
    repeat (length) @(posedge apb_clk);
    #(DRIVE_DELAY_NS);
    apb_rst_n = 1'b1;
  endtask

  task automatic run_apb();
    logic [159:0] operation;

    #(DRIVE_DELAY_NS);
    apb_rst_n = 1'b0;
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #(DRIVE_DELAY_NS);
    apb_rst_n = 1'b1;
    apb_armed = 1'b1;

    for (apb_index = 0; apb_index < apb_count; apb_index++) begin
      operation = apb_operations[apb_index];
      if (clk_cycle < int'(operation[159:136])) begin
        #(DRIVE_DELAY_NS);
        idle_bus();
        while (clk_cycle < int'(operation[159:136]))
          @(posedge apb_clk);
      end

      case (operation[135:132])
        KIND_WRITE, KIND_READ: apb_transfer(operation);
        KIND_RESET:            apb_reset(int'(operation[119:88]));
        default:               report_error($sformatf("APB operation %0d has the unknown kind %0h",
                                                      apb_index, operation[135:132]));
      endcase
    end

    #(DRIVE_DELAY_NS);
    idle_bus();
    apb_done = 1'b1;
  endtask

  // Watchdog
  task automatic run_watchdog();
    #(real'(stream_length + DRAIN_CYCLES + WATCHDOG_CYCLES) * period_ns);
    report_error($sformatf("watchdog: run not finished %0d clk cycles after the drain, APB operation %0d of %0d pending",
                           WATCHDOG_CYCLES, apb_index, apb_count));
    finish_run();
  endtask

  initial begin
    case_loaded = load_case();
    if (!case_loaded) begin
      finish_run();
    end else begin
      fork
        run_apb_clock();
        run_apb();
        run_watchdog();
      join_none
      run_stream();
      wait (apb_done);
      finish_run();
    end
  end

endmodule
