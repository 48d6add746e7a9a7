// APB slave and register map on apb_clk. Read data and the error answer are
// registered at the setup phase, and a write takes effect at the end of the
// access phase. THRESHOLD and SCALE reach the core from a holding register
// through a four-phase handshake, and the core's state comes back through
// synchronisers.
module apb_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [7:0]  paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        config_request,
  output logic [7:0]  config_threshold,
  output logic [15:0] config_scale,
  input  logic        config_acknowledge,
  input  logic        reload_request,
  output logic        capture_request,
  input  logic        capture_acknowledge,
  input  logic        baseline_valid,
  input  logic        core_rst_n,
  input  logic        gap_toggle,
  input  logic        length_toggle,
  input  logic [15:0] sweep_count
);

  localparam logic [31:0] Identifier = 32'h5348_0100;
  localparam logic [7:0]  ThresholdDefault = 8'h40;
  localparam logic [15:0] ScaleDefault = 16'h030C;

  localparam logic [7:0] AddressId = 8'h00;
  localparam logic [7:0] AddressCtrl = 8'h04;
  localparam logic [7:0] AddressThreshold = 8'h08;
  localparam logic [7:0] AddressScale = 8'h0c;
  localparam logic [7:0] AddressStatus = 8'h10;
  localparam logic [7:0] AddressSweepCount = 8'h14;

  localparam int StatusLengthError = 3;
  localparam int CountStages = 3;
  localparam int StatusGapError = 4;

  logic        config_acknowledge_sync;
  logic        reload_request_sync;
  logic        capture_acknowledge_sync;
  logic        baseline_valid_sync;
  logic        core_running;
  logic        gap_toggle_sync;
  logic        length_toggle_sync;
  logic [15:0] sweep_count_gray;

  logic [7:0]  threshold;
  logic [15:0] scale;
  logic        pending;
  logic        length_error;
  logic        gap_error;
  logic        gap_seen;
  logic        length_seen;
  logic [2:0]  settle_count;

  logic        core_reset;
  logic        capture_busy;
  logic [15:0] sweep_count_binary;
  logic [15:0] sweep_count_read;
  logic [31:0] status;
  logic [31:0] read_value;
  logic        mapped;
  logic        read_only;
  logic        capture_refused;

  logic        setup;
  logic        write_enable;
  logic        capture_write;
  logic        threshold_write;
  logic        scale_write;
  logic        status_write;
  logic        config_write;
  logic [7:0]  threshold_next;
  logic [15:0] scale_next;
  logic        frozen;
  logic        send;

  logic        error_ignored;
  logic        gap_event;
  logic        length_event;

  // Synchronisers from the core. Both acknowledges reset to 1, so that after an
  // APB reset nothing starts until the core's acknowledge is seen low. The
  // core-reset indicator resets to running, as the core normally is.
  synchroniser #(.Stages(2), .ResetValue(1'b1)) u_config_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (config_acknowledge),
    .q     (config_acknowledge_sync)
  );

  synchroniser #(.Stages(2)) u_reload_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (reload_request),
    .q     (reload_request_sync)
  );

  synchroniser #(.Stages(2), .ResetValue(1'b1)) u_capture_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (capture_acknowledge),
    .q     (capture_acknowledge_sync)
  );

  synchroniser #(.Stages(2)) u_baseline_valid_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (baseline_valid),
    .q     (baseline_valid_sync)
  );

  synchroniser #(.Stages(2), .ResetValue(1'b1)) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  synchroniser #(.Stages(3)) u_gap_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (gap_toggle),
    .q     (gap_toggle_sync)
  );

  synchroniser #(.Stages(3)) u_length_toggle_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (length_toggle),
    .q     (length_toggle_sync)
  );

  // The Gray count changes one bit a sweep, but a core reset clears many bits
  // at once, and they can reach the first stage on either side of an apb_clk
  // edge. The count takes one flop more than the core-reset level, and reads as
  // 0 while CORE_RESET is seen, so that a mixed word is never read.
  synchroniser #(.Stages(CountStages), .Width(16)) u_sweep_count_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (sweep_count),
    .q     (sweep_count_gray)
  );

  // Status and read data
  assign core_reset = !core_running;
  assign capture_busy = capture_request || capture_acknowledge_sync;

  for (genvar i = 0; i < 16; i++) begin : g_gray
    assign sweep_count_binary[i] = ^sweep_count_gray[15:i];
  end

  assign sweep_count_read = core_reset ? '0 : sweep_count_binary;

  assign status = {27'd0, gap_error, length_error, core_reset, capture_busy, baseline_valid_sync};

  always_comb begin
    case (paddr)
      AddressId:         read_value = Identifier;
      AddressThreshold:  read_value = {24'd0, threshold};
      AddressScale:      read_value = {16'd0, scale};
      AddressStatus:     read_value = status;
      AddressSweepCount: read_value = {16'd0, sweep_count_read};
      default:           read_value = '0;
    endcase
  end

  // Error answers
  always_comb begin
    case (paddr)
      AddressId, AddressCtrl, AddressThreshold, AddressScale, AddressStatus, AddressSweepCount:
        mapped = 1'b1;
      default:
        mapped = 1'b0;
    endcase
  end

  assign read_only = paddr == AddressId || paddr == AddressSweepCount;
  assign capture_refused = paddr == AddressCtrl && pwdata[0] && (capture_busy || core_reset);

  // A waited access phase is treated like a setup phase, so that a transfer
  // held by pready after reset still gets its read data and error answer.
  // pready stays low until the synchronisers have filled, because a read
  // before that returns their reset values instead of the core's state.
  assign setup = psel && !(penable && pready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pready <= 1'b0;
      prdata <= '0;
      pslverr <= 1'b0;
    end else begin
      pready <= settle_count == 3'd4;
      if (setup) begin
        prdata <= pwrite ? '0 : read_value;
        pslverr <= !mapped || (pwrite && (read_only || capture_refused));
      end
    end
  end

  // Register writes
  assign write_enable = psel && penable && pready && pwrite && !pslverr;
  assign capture_write = write_enable && paddr == AddressCtrl && pwdata[0];
  assign threshold_write = write_enable && paddr == AddressThreshold;
  assign scale_write = write_enable && paddr == AddressScale;
  assign status_write = write_enable && paddr == AddressStatus;
  assign config_write = threshold_write || scale_write;

  assign threshold_next = threshold_write ? pwdata[7:0] : threshold;
  assign scale_next = scale_write ? pwdata[15:0] : scale;

  // Configuration transfer. The holding register stays frozen from the rise of
  // the request until the acknowledge is seen low again.
  assign frozen = config_request || config_acknowledge_sync;
  assign send = !frozen && (pending || reload_request_sync || config_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= ThresholdDefault;
      scale <= ScaleDefault;
      pending <= 1'b1;
      config_request <= 1'b0;
    end else begin
      threshold <= threshold_next;
      scale <= scale_next;
      if (send) begin
        config_request <= 1'b1;
        pending <= 1'b0;
      end else begin
        if (config_acknowledge_sync) begin
          config_request <= 1'b0;
        end
        if (config_write) begin
          pending <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      config_threshold <= threshold_next;
      config_scale <= scale_next;
    end
  end

  // Capture request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_request <= 1'b0;
    end else if (capture_write) begin
      capture_request <= 1'b1;
    end else if (capture_acknowledge_sync) begin
      capture_request <= 1'b0;
    end
  end

  // Error events. A toggle that changes while the core is in reset, or before
  // the synchronisers have filled after an APB reset, is taken as seen.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (settle_count != 3'd4) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  assign error_ignored = core_reset || settle_count != 3'd4;
  assign gap_event = gap_toggle_sync != gap_seen && !error_ignored;
  assign length_event = length_toggle_sync != length_seen && !error_ignored;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_seen <= 1'b0;
      length_seen <= 1'b0;
      gap_error <= 1'b0;
      length_error <= 1'b0;
    end else begin
      gap_seen <= gap_toggle_sync;
      length_seen <= length_toggle_sync;
      gap_error <= gap_event || (gap_error && !(status_write && pwdata[StatusGapError]));
      length_error <= length_event || (length_error && !(status_write && pwdata[StatusLengthError]));
    end
  end

  // Mixed count check. A step of the core's count that is not one or two
  // sweeps forward comes from a core reset, and the first stage can take it as
  // any mix of old and new bits, at the edge that takes it here. The core-reset
  // level can reach its own first stage one edge later than here, so the word
  // must not be readable before that later level reads in reset.
  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    for (int i = 0; i < 16; i++) begin
      gray_to_binary[i] = ^(gray >> i);
    end
  endfunction

  logic [15:0]            check_count;
  logic [15:0]            check_step;
  logic [CountStages-1:0] check_jump;
  logic                   check_core_reset_late;

  assign check_step = gray_to_binary(sweep_count) - gray_to_binary(check_count);

  always_ff @(posedge clk) begin
    check_count <= sweep_count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_jump <= '0;
      check_core_reset_late <= 1'b0;
    end else begin
      check_jump <= {check_jump[CountStages-2:0], check_step > 16'd2};
      check_core_reset_late <= core_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && check_jump[CountStages-1]) begin
      assert (check_core_reset_late && sweep_count_read == '0)
        else $error("SWEEP_COUNT readable while a mixed count can stand in its synchroniser");
    end
  end

endmodule
