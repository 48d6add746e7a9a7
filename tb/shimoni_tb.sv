`timescale 1ns/1ps

// Replays case folders of tests/cases against shimoni and checks every output beat and APB answer.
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
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;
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
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // case files
  logic [45:0]  stream_lines [STREAM_DEPTH];
  logic [95:0]  expected_beats [EXPECT_DEPTH];
  logic [159:0] apb_operations [APB_DEPTH];
  logic [31:0]  params [5];
  logic [31:0]  figure_params [5] = '{32'd0, 32'd0, 32'd0, 32'd0, 32'd0};

  // +test names the first case and +then a comma-separated list of cases
  // replayed after it in the same simulation
  string case_names [$];
  string test_name = "workload";
  string run_name = "";
  real   period_ns = 12.207;
  real   case_origin_ns = 0.0;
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
  bit apb_clock_on = 1'b0;
  bit apb_clock_idle = 1'b1;
  real deadline_ns = 0.0;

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

  task automatic end_case();
    if (expected_beats[next_beat] != '1)
      report_error($sformatf("%s: %0d expected beats were never checked, the first due at cycle %0d",
                             test_name, expected_count - next_beat, expected_beats[next_beat][95:72]));
    if (!core_armed)
      report_error($sformatf("%s: the stream never resets the core, so no output was checked", test_name));
  endtask

  task automatic finish_run();
    $display("FIGURE window_bins %0d", window_bins);
    if (max_sweep_cycles >= 0)
      $display("FIGURE sweep_cycles %0d", max_sweep_cycles);
    if (max_latency >= 0)
      $display("FIGURE latency_cycles %0d", max_latency);
    if (figure_params[1] != 0 || figure_params[2] != 0 || figure_params[3] != 0 || figure_params[4] != 0) begin
      $display("FIGURE busy_start_ns %.3f", edge_time_ns(figure_params[1]));
      $display("FIGURE busy_end_ns %.3f", edge_time_ns(figure_params[2]));
      $display("FIGURE idle_start_ns %.3f", edge_time_ns(figure_params[3]));
      $display("FIGURE idle_end_ns %.3f", edge_time_ns(figure_params[4]));
    end

    if (errors != 0) begin
      $display("%0d errors in run %s", errors, run_name);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic real edge_time_ns(input logic [31:0] cycle);
    return (real'(cycle) + 0.5) * period_ns;
  endfunction

  // Case list
  function automatic void read_case_names();
    string more = "";
    int    from = 0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("then=%s", more));
    void'($value$plusargs("period_ns=%f", period_ns));
    case_names.push_back(test_name);
    run_name = test_name;
    for (int i = 0; i <= more.len(); i++) begin
      if (i == more.len() || more[i] == ",") begin
        if (i > from) begin
          case_names.push_back(more.substr(from, i - 1));
          run_name = {run_name, ", ", more.substr(from, i - 1)};
        end
        from = i + 1;
      end
    end
    $display("run %s, clk period %.3f ns", run_name, period_ns);
  endfunction

  // Case files
  function automatic bit load_case();
    string folder;
    int    errors_before = errors;

    folder = {"tests/cases/", test_name, "/"};
    $display("case %s from %.3f ns", test_name, case_origin_ns);
    expected_count = 0;
    apb_count = 0;

    // nothing of an earlier case may stand in for a missing file
    foreach (params[i])
      params[i] = '0;
    foreach (stream_lines[i])
      stream_lines[i] = '0;
    foreach (expected_beats[i])
      expected_beats[i] = '0;
    foreach (apb_operations[i])
      apb_operations[i] = '0;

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
    if (errors != errors_before)
      return 1'b0;

    $display("%0d stream lines, %0d output beats, %0d APB operations, W = %0d",
             stream_length, expected_count, apb_count, window_bins);
    if (figure_params[1] == 0 && figure_params[2] == 0)
      foreach (params[i])
        figure_params[i] = params[i];
    return 1'b1;
  endfunction

  // Stream input. Through the drain, rst_n and test_mode stay as on the last line.
  task automatic apply_line(input int line);
    if (line < stream_length) begin
      {scan_in, scan_en, test_mode, rst_n, s_axis_tlast, s_axis_tvalid, s_axis_tdata} = stream_lines[line];
    end else begin
      {test_mode, rst_n} = stream_lines[stream_length - 1][35:34];
      {scan_in, scan_en, s_axis_tlast, s_axis_tvalid, s_axis_tdata} = '0;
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
      report_error($sformatf("%s cycle %0d: m_axis_tvalid or m_axis_tlast is unknown", test_name, cycle));

    record = expected_beats[next_beat];
    while (record != '1 && int'(record[95:72]) < cycle) begin
      report_error($sformatf("%s cycle %0d: expected beat tlast %0d tdata %08h (input cycle %0d) is missing",
                             test_name, record[95:72], record[32], record[31:0], record[71:48]));
      next_beat++;
      record = expected_beats[next_beat];
    end
    due = record != '1 && int'(record[95:72]) == cycle;

    if (m_axis_tvalid && !due) begin
      report_error($sformatf("%s cycle %0d: beat tlast %0d tdata %08h where none is expected",
                             test_name, cycle, m_axis_tlast, m_axis_tdata));
    end else if (m_axis_tvalid) begin
      if ({m_axis_tlast, m_axis_tdata} != record[32:0])
        report_error($sformatf("%s cycle %0d: expected tlast %0d tdata %08h (input cycle %0d), got tlast %0d tdata %08h",
                               test_name, cycle, record[32], record[31:0], record[71:48], m_axis_tlast, m_axis_tdata));
      next_beat++;
    end else if (due) begin
      report_error($sformatf("%s cycle %0d: expected beat tlast %0d tdata %08h (input cycle %0d) is missing",
                             test_name, cycle, record[32], record[31:0], record[71:48]));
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
      #(case_origin_ns + (real'(cycle) + 0.5) * period_ns - $realtime);
      check_output(cycle);
      clk = 1'b1;
      clk_cycle = cycle;

      #(DRIVE_DELAY_NS);
      apply_line(cycle + 1);

      #(case_origin_ns + (real'(cycle) + 1.0) * period_ns - $realtime);
      clk = 1'b0;
    end
  endtask

  // APB clock, restarted at the origin of every case so that it keeps the
  // phase to clk that the generator assumes
  task automatic run_apb_clock();
    apb_clock_idle = 1'b0;
    for (int count = 0; apb_clock_on; count++) begin
      #(case_origin_ns + (real'(count) + 0.5) * APB_PERIOD_NS - $realtime);
      sampled_pready = apb_pready;
      sampled_pslverr = apb_pslverr;
      sampled_prdata = apb_prdata;
      if (apb_armed && $isunknown({apb_pready, apb_pslverr}))
        report_error($sformatf("%s APB cycle %0d: apb_pready or apb_pslverr is unknown", test_name, count));
      apb_clk = 1'b1;

      #(case_origin_ns + (real'(count) + 1.0) * APB_PERIOD_NS - $realtime);
      apb_clk = 1'b0;
    end
    apb_clock_idle = 1'b1;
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
    name = $sformatf("%s APB operation %0d (%s %02h, clk cycle %0d)", test_name, apb_index, direction,
                     operation[127:120], clk_cycle);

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
    if (flags[3] && waited - 1 != int'(operation[7:0]))
      report_error($sformatf("%s: expected %0d wait states, got %0d", name, operation[7:0], waited - 1));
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

    apb_done = 1'b0;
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
        default:               report_error($sformatf("%s APB operation %0d has the unknown kind %0h",
                                                      test_name, apb_index, operation[135:132]));
      endcase
    end

    #(DRIVE_DELAY_NS);
    idle_bus();
    apb_done = 1'b1;
  endtask

  // Watchdog, with a deadline that every case moves on
  task automatic run_watchdog();
    while ($realtime < deadline_ns)
      #(deadline_ns - $realtime);
    report_error($sformatf("watchdog: %s not finished %0d clk cycles after the drain, APB operation %0d of %0d pending",
                           test_name, WATCHDOG_CYCLES, apb_index, apb_count));
    finish_run();
  endtask

  // One case from its origin, with both clocks low there
  task automatic run_case();
    clk_cycle = -1;
    next_beat = 0;
    observed_beats = 0;
    apb_index = 0;
    core_armed = 1'b0;
    apb_armed = 1'b0;
    sweep_beats = 0;
    deadline_ns = case_origin_ns + real'(stream_length + DRAIN_CYCLES + WATCHDOG_CYCLES) * period_ns;

    apb_clock_on = 1'b1;
    apb_done = 1'b0;
    fork
      run_apb_clock();
      run_apb();
    join_none
    run_stream();
    wait (apb_done);
    apb_clock_on = 1'b0;
    wait (apb_clock_idle);
    end_case();
  endtask

  initial begin
    read_case_names();
    deadline_ns = real'(WATCHDOG_CYCLES) * period_ns;
    fork
      run_watchdog();
    join_none

    foreach (case_names[i]) begin
      test_name = case_names[i];
      case_loaded = load_case();
      if (!case_loaded)
        break;
      run_case();
      case_origin_ns = APB_PERIOD_NS * real'($ceil($realtime / APB_PERIOD_NS) + 1);
    end
    finish_run();
  end

endmodule
