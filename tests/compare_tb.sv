`timescale 1ns/1ps

// Drives shimoni and a sign-off mutant of it (shimoni_mutant) with one seeded random stimulus and stops at the first output that differs.
module compare_tb;

  localparam real CLK_PERIOD_NS = 12.207;
  localparam real APB_PERIOD_NS = 20.0;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int SWEEP_BINS = 1024;
  localparam int START_RESET_CYCLES = 8;
  localparam int PREADY_TIMEOUT = 64;
  localparam logic [63:0] GOLDEN = 64'h9E37_79B9_7F4A_7C15;

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h04;
  localparam logic [7:0] ADDRESS_THRESHOLD = 8'h08;
  localparam logic [7:0] ADDRESS_SCALE = 8'h0c;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;
  localparam logic [7:0] ADDRESS_SWEEP_COUNT = 8'h14;
  // release 2.0 only, an unmapped address before
  localparam logic [7:0] ADDRESS_FADE_COUNT = 8'h18;

  // shared inputs
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b1;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [7:0]  apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [8:0]  scan_in = '0;

  // outputs of each side
  logic [31:0] reference_tdata, mutant_tdata;
  logic        reference_tvalid, mutant_tvalid;
  logic        reference_tlast, mutant_tlast;
  logic [31:0] reference_prdata, mutant_prdata;
  logic        reference_pready, mutant_pready;
  logic        reference_pslverr, mutant_pslverr;
  logic [8:0]  reference_scan_out, mutant_scan_out;

  shimoni reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (reference_tdata),
    .m_axis_tvalid (reference_tvalid),
    .m_axis_tlast  (reference_tlast),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (reference_prdata),
    .apb_pready    (reference_pready),
    .apb_pslverr   (reference_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (reference_scan_out)
  );

  shimoni_mutant mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .m_axis_tdata  (mutant_tdata),
    .m_axis_tvalid (mutant_tvalid),
    .m_axis_tlast  (mutant_tlast),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (mutant_prdata),
    .apb_pready    (mutant_pready),
    .apb_pslverr   (mutant_pslverr),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (mutant_scan_out)
  );

  // run options
  longint unsigned seed = 1;
  int    cycles = 100000;
  string profile = "mixed";

  // random numbers, one splitmix64 sequence per clock domain
  logic [63:0] stream_sequence;
  logic [63:0] apb_sequence;

  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] z;
    z = value;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] stream_draw();
    stream_sequence += GOLDEN;
    return mix(stream_sequence);
  endfunction

  function automatic logic [63:0] apb_draw();
    apb_sequence += GOLDEN;
    return mix(apb_sequence);
  endfunction

  function automatic bit stream_coin();
    logic [63:0] draw;
    draw = stream_draw();
    return draw[40];
  endfunction

  function automatic bit apb_coin();
    logic [63:0] draw;
    draw = apb_draw();
    return draw[40];
  endfunction

  // uniform in low..high, both included
  function automatic int pick(input logic [63:0] draw, input int low, input int high);
    return low + int'(draw[62:32] % 31'(high - low + 1));
  endfunction

  function automatic real unit(input logic [63:0] draw);
    return real'(draw[52:21]) / 4294967296.0;
  endfunction

  // counts for the summary line
  int sweeps = 0;
  int full_sweeps = 0;
  int early_sweeps = 0;
  int late_sweeps = 0;
  int core_resets = 0;
  int apb_resets = 0;
  int config_writes = 0;
  int capture_writes = 0;
  int capture_accepted = 0;
  int transfers = 0;
  int output_beats = 0;
  int nonzero_beats = 0;
  int clk_cycle = -1;
  bit finished = 1'b0;

  function automatic string summary();
    string stream;
    string registers;

    stream = $sformatf("sweeps %0d (full %0d, early TLAST %0d, late TLAST %0d), core resets %0d",
                       sweeps, full_sweeps, early_sweeps, late_sweeps, core_resets);
    registers = $sformatf("APB resets %0d, transfers %0d, THRESHOLD/SCALE writes %0d, capture writes %0d (accepted %0d)",
                          apb_resets, transfers, config_writes, capture_writes, capture_accepted);
    return {stream, ", ", registers, $sformatf(", output beats %0d (non-zero %0d)", output_beats, nonzero_beats)};
  endfunction

  // Output comparison, just before each rising edge of either clock
  function automatic string port_difference(input string name, input logic [31:0] ours, input logic [31:0] theirs);
    return ours === theirs ? "" : $sformatf(" %s %0h/%0h", name, ours, theirs);
  endfunction

  task automatic compare(input string edge_name, input int edge_number);
    string ports;

    if (finished)
      return;
    ports = {port_difference("m_axis_tdata", reference_tdata, mutant_tdata),
             port_difference("m_axis_tvalid", 32'(reference_tvalid), 32'(mutant_tvalid)),
             port_difference("m_axis_tlast", 32'(reference_tlast), 32'(mutant_tlast)),
             port_difference("apb_prdata", reference_prdata, mutant_prdata),
             port_difference("apb_pready", 32'(reference_pready), 32'(mutant_pready)),
             port_difference("apb_pslverr", 32'(reference_pslverr), 32'(mutant_pslverr)),
             port_difference("scan_out", 32'(reference_scan_out), 32'(mutant_scan_out))};
    if (ports.len() == 0)
      return;

    finished = 1'b1;
    $display("STIMULUS %s", summary());
    $display("DIFFERENCE after %0d clk edges, at %.3f ns before %s edge %0d, port reference/mutant:%s",
             clk_cycle + 1, $realtime, edge_name, edge_number, ports);
    $finish;
  endtask

  // Fibre model: a smooth level along range and a random phase per bin
  real fibre_level [SWEEP_BINS];
  real fibre_phase [SWEEP_BINS];
  real sweep_offset = 0.0;
  real sweep_slope = 0.0;

  task automatic make_fibre();
    real ripple;

    ripple = 6.2832 * unit(stream_draw());
    foreach (fibre_level[k]) begin
      fibre_level[k] = 2000.0 + 7000.0 * $exp(-real'(k) / 450.0) + 200.0 * $sin(6.2832 * real'(k) / 173.0 + ripple);
      fibre_phase[k] = unit(stream_draw());
    end
  endtask

  function automatic logic [15:0] clip(input real value);
    int whole;

    whole = $rtoi(value + (value < 0.0 ? -0.5 : 0.5)) + pick(stream_draw(), -3, 3);
    if (whole > 32767)
      whole = 32767;
    if (whole < -32768)
      whole = -32768;
    return 16'(whole);
  endfunction

  function automatic logic [15:0] extreme_part(input logic [63:0] draw);
    case (pick(draw, 0, 7))
      0:       return 16'h8000;
      1:       return 16'h7fff;
      2:       return 16'h0000;
      3:       return 16'h0001;
      4:       return 16'hffff;
      5:       return 16'h8001;
      6:       return 16'h4000;
      default: return 16'(draw[15:0]);
    endcase
  endfunction

  // Stream state
  localparam int KIND_FIBRE = 0;
  localparam int KIND_FADES = 1;
  localparam int KIND_LOUD = 2;
  localparam int KIND_RANDOM = 3;
  localparam int KIND_EXTREME = 4;

  int  sweep_kind = KIND_FIBRE;
  int  sweep_length = 0;
  int  sweep_beat = 0;
  bit  sweep_tlast = 1'b1;
  int  gap_chance = 0;
  int  gap_longest = 0;
  int  gap_left = 0;
  int  idle_left = 40;
  bit  idle_junk = 1'b0;
  int  fade_bins [6];
  int  fade_count = 0;
  int  reset_left = 0;
  int  reset_wait = 0;
  bit  apb_reset_wanted = 1'b0;

  // In the core_reset profile one wait in six is long enough for a capture
  // and measured sweeps, so that outputs other than zero follow the resets.
  function automatic int next_reset_wait();
    if (profile != "core_reset")
      return pick(stream_draw(), 3000, 30000);
    if (pick(stream_draw(), 0, 5) == 0)
      return pick(stream_draw(), 4000, 12000);
    return pick(stream_draw(), 150, 800);
  endfunction

  task automatic start_sweep();
    int draw;

    sweeps++;
    sweep_beat = 0;
    sweep_tlast = 1'b1;

    draw = pick(stream_draw(), 0, 99);
    if (draw < 76) begin
      sweep_length = SWEEP_BINS;
    end else if (draw < 80) begin
      sweep_length = pick(stream_draw(), 1, 32);
    end else if (draw < 84) begin
      sweep_length = pick(stream_draw(), 33, SWEEP_BINS - 1);
    end else if (draw < 92) begin
      sweep_length = pick(stream_draw(), SWEEP_BINS + 1, SWEEP_BINS + 300);
    end else if (draw < 95) begin
      sweep_length = pick(stream_draw(), SWEEP_BINS + 301, 2500);
    end else begin
      // abandoned without TLAST, so the next sweep carries on its bin count
      sweep_length = pick(stream_draw(), 1, 1500);
      sweep_tlast = 1'b0;
    end
    if (sweep_tlast && sweep_length == SWEEP_BINS)
      full_sweeps++;
    else if (sweep_tlast && sweep_length < SWEEP_BINS)
      early_sweeps++;
    else if (sweep_tlast)
      late_sweeps++;

    draw = pick(stream_draw(), 0, 99);
    sweep_kind = draw < 60 ? KIND_FIBRE : draw < 70 ? KIND_FADES : draw < 80 ? KIND_LOUD
               : draw < 90 ? KIND_RANDOM : KIND_EXTREME;
    fade_count = pick(stream_draw(), 1, 6);
    foreach (fade_bins[i])
      fade_bins[i] = pick(stream_draw(), 0, SWEEP_BINS - 1);

    draw = pick(stream_draw(), 0, 99);
    if (draw < 65) begin
      gap_chance = 0;
    end else if (draw < 90) begin
      gap_chance = 256;
      gap_longest = 4;
    end else begin
      gap_chance = 16;
      gap_longest = 48;
    end

    // slow drift and strain between sweeps
    sweep_offset += 0.02 * (unit(stream_draw()) - 0.5);
    sweep_slope += 0.0002 * (unit(stream_draw()) - 0.5);
    if (sweep_slope > 0.002 || sweep_slope < -0.002)
      sweep_slope = 0.0;
  endtask

  function automatic logic [31:0] sample(input int bin);
    real level;
    real angle;

    if (sweep_kind == KIND_RANDOM)
      return 32'(stream_draw());
    if (sweep_kind == KIND_EXTREME)
      return {extreme_part(stream_draw()), extreme_part(stream_draw())};

    level = fibre_level[bin % SWEEP_BINS];
    if (sweep_kind == KIND_LOUD)
      level = level * 3.6;
    if (sweep_kind == KIND_FADES)
      for (int i = 0; i < fade_count; i++)
        if (fade_bins[i] == bin)
          level = real'(pick(stream_draw(), 0, 40));
    angle = 6.2832 * (fibre_phase[bin % SWEEP_BINS] + sweep_offset + sweep_slope * real'(bin));
    return {clip(level * $sin(angle)), clip(level * $cos(angle))};
  endfunction

  task automatic next_idle();
    int draw;

    draw = pick(stream_draw(), 0, 99);
    idle_left = draw < 35 ? 0 : draw < 65 ? pick(stream_draw(), 1, 40)
              : draw < 92 ? pick(stream_draw(), 41, 400) : pick(stream_draw(), 401, 3000);
    idle_junk = stream_coin();
  endtask

  // Stream line for the next clk edge
  task automatic drive_stream();
    logic [63:0] draw;

    // core reset in mid-traffic, with an APB reset beside it now and then
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        reset_wait = next_reset_wait();
        // half the time the next beat ends the sweep, which ends the dropping
        if (stream_coin() && idle_left == 0) begin
          sweep_length = sweep_beat + 1;
          sweep_tlast = 1'b1;
        end
      end
    end else if (reset_wait > 0) begin
      reset_wait--;
    end else begin
      rst_n = 1'b0;
      core_resets++;
      reset_left = pick(stream_draw(), 0, 3) == 0 ? pick(stream_draw(), 9, 40) : pick(stream_draw(), 4, 8);
      if (pick(stream_draw(), 0, 3) == 0)
        apb_reset_wanted = 1'b1;
    end

    draw = stream_draw();
    if (idle_left > 0) begin
      idle_left--;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = idle_junk && draw[0];
      s_axis_tdata = idle_junk ? draw[63:32] : '0;
      if (idle_left == 0)
        start_sweep();
      return;
    end

    if (gap_left > 0) begin
      gap_left--;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tdata = draw[63:32];
      return;
    end
    if (gap_chance != 0 && sweep_beat > 0 && pick(stream_draw(), 1, gap_chance) == 1) begin
      gap_left = pick(stream_draw(), 1, gap_longest) - 1;
      s_axis_tvalid = 1'b0;
      s_axis_tlast = 1'b0;
      s_axis_tdata = '0;
      return;
    end

    s_axis_tvalid = 1'b1;
    s_axis_tdata = sample(sweep_beat);
    sweep_beat++;
    s_axis_tlast = sweep_tlast && sweep_beat >= sweep_length;
    if (sweep_beat >= sweep_length) begin
      next_idle();
      if (idle_left == 0)
        start_sweep();
    end
  endtask

  // Core clock; its loop also ends the run
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("profile=%s", profile));
    if (profile != "mixed" && profile != "config_reset" && profile != "core_reset") begin
      $display("ERROR unknown profile %s", profile);
      $fatal(1);
    end
    stream_sequence = mix(64'(seed) ^ 64'h5354_5245_414d_0000);
    apb_sequence = mix(64'(seed) ^ 64'h4150_4200_0000_0000);
    $display("seed %0d, %0d clk cycles, profile %s", seed, cycles, profile);

    make_fibre();
    reset_left = START_RESET_CYCLES;

    #(DRIVE_DELAY_NS);
    rst_n = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #((real'(cycle) + 0.5) * CLK_PERIOD_NS - $realtime);
      compare("clk", cycle);
      if (reference_tvalid) begin
        output_beats++;
        if (reference_tdata != '0)
          nonzero_beats++;
      end
      clk = 1'b1;
      clk_cycle = cycle;

      #(DRIVE_DELAY_NS);
      drive_stream();

      #((real'(cycle) + 1.0) * CLK_PERIOD_NS - $realtime);
      clk = 1'b0;
    end

    finished = 1'b1;
    $display("STIMULUS %s", summary());
    $display("SAME %0d cycles", cycles);
    $finish;
  end

  // APB clock
  logic sampled_pready = 1'b0;
  logic sampled_pslverr = 1'b0;

  initial begin
    for (int edge_number = 0; ; edge_number++) begin
      #((real'(edge_number) + 0.5) * APB_PERIOD_NS - $realtime);
      compare("apb_clk", edge_number);
      sampled_pready = reference_pready;
      sampled_pslverr = reference_pslverr;
      apb_clk = 1'b1;

      #((real'(edge_number) + 1.0) * APB_PERIOD_NS - $realtime);
      apb_clk = 1'b0;
    end
  end

  // APB master. It follows the reference's pready, so a mutant that answers
  // differently is caught by the comparison before the bus goes its own way.
  task automatic idle_bus();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 8'(apb_draw());
    apb_pwdata = 32'(apb_draw());
  endtask

  task automatic apb_reset(input int length);
    #(DRIVE_DELAY_NS);
    idle_bus();
    apb_rst_n = 1'b0;
    apb_resets++;
    repeat (length) @(posedge apb_clk);
    #(DRIVE_DELAY_NS);
    apb_rst_n = 1'b1;
  endtask

  task automatic transfer(input logic write, input logic [7:0] address, input logic [31:0] data);
    int waited;

    transfers++;
    #(DRIVE_DELAY_NS);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge apb_clk);

    #(DRIVE_DELAY_NS);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
    end while (!sampled_pready && waited < PREADY_TIMEOUT);

    if (write && address == ADDRESS_CTRL && data[0]) begin
      capture_writes++;
      if (sampled_pready && !sampled_pslverr)
        capture_accepted++;
    end
    if (write && (address == ADDRESS_THRESHOLD || address == ADDRESS_SCALE))
      config_writes++;
  endtask

  function automatic logic [7:0] mapped_address(input logic [63:0] draw);
    case (pick(draw, 0, 6))
      0:       return ADDRESS_ID;
      1:       return ADDRESS_CTRL;
      2:       return ADDRESS_THRESHOLD;
      3:       return ADDRESS_SCALE;
      4:       return ADDRESS_STATUS;
      5:       return ADDRESS_SWEEP_COUNT;
      default: return ADDRESS_FADE_COUNT;
    endcase
  endfunction

  initial begin
    int          draw;
    int          idle;
    logic [31:0] data;

    #(DRIVE_DELAY_NS);
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    #(DRIVE_DELAY_NS);
    apb_rst_n = 1'b1;

    forever begin
      // Back-to-back transfers keep psel high, as APB allows.
      draw = pick(apb_draw(), 0, 99);
      idle = draw < 20 ? 0 : draw < 50 ? pick(apb_draw(), 1, 4)
           : draw < 85 ? pick(apb_draw(), 5, 100) : pick(apb_draw(), 101, 600);
      if (idle > 0) begin
        #(DRIVE_DELAY_NS);
        idle_bus();
        repeat (idle) @(posedge apb_clk);
      end

      if (apb_reset_wanted) begin
        apb_reset_wanted = 1'b0;
        apb_reset(pick(apb_draw(), 4, 12));
        continue;
      end

      data = 32'(apb_draw());
      draw = pick(apb_draw(), 0, 99);
      if (draw < 2) begin
        apb_reset(pick(apb_draw(), 4, 12));
      end else if (draw < 17) begin
        if (apb_coin())
          data[7:0] = 8'(pick(apb_draw(), 0, 128));
        transfer(1'b1, ADDRESS_THRESHOLD, data);
        if (profile == "config_reset" ? apb_coin() : pick(apb_draw(), 0, 19) == 0)
          apb_reset(pick(apb_draw(), 4, 12));
      end else if (draw < 31) begin
        if (apb_coin())
          data[15:0] = 16'(pick(apb_draw(), 16'h0100, 16'h0800));
        transfer(1'b1, ADDRESS_SCALE, data);
        if (profile == "config_reset" ? apb_coin() : pick(apb_draw(), 0, 19) == 0)
          apb_reset(pick(apb_draw(), 4, 12));
      end else if (draw < 34) begin
        data[0] = pick(apb_draw(), 0, 6) != 0;
        transfer(1'b1, ADDRESS_CTRL, data);
      end else if (draw < 40) begin
        transfer(1'b1, ADDRESS_STATUS, data);
      end else if (draw < 86) begin
        transfer(1'b0, mapped_address(apb_draw()), data);
      end else if (draw < 90) begin
        transfer(1'b1, apb_coin() ? ADDRESS_ID : ADDRESS_SWEEP_COUNT, data);
      end else begin
        transfer(apb_coin(), 8'(apb_draw()), data);
      end
    end
  end

endmodule
