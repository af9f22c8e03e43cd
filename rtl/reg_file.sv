// ============================================================================
// reg_file.sv : registers, counters and ring command execution
// ============================================================================

module reg_file
  import brubru_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // ring command crossing
  input  logic                     ring_ready,
  input  logic                     command_request,
  input  logic                     command_write,
  input  logic [ADDR_BITS-1:0]     command_addr,
  input  logic [31:0]              command_data,
  output logic                     command_ack,
  output logic [1:0]               response_status,
  output logic [31:0]              response_data,
  output logic                     core_ready,
  output logic                     irq_level,

  // lanes
  output lane_config_t             lane_config [CHANNELS],
  output logic [CHANNELS-1:0]      lane_run,
  input  logic [CHANNELS-1:0]      lane_active,
  output logic [COUNT_BITS-1:0]    epoch_len,

  // loop engine and detector
  output logic [COUNT_BITS-1:0]    hold_threshold,
  output loop_config_t             loop_config,
  output logic [11:0]              detect_threshold,

  // schedule sequencer
  output logic                     schedule_enable,
  output logic                     schedule_align,
  output logic                     schedule_arm,
  output logic [15:0]              slot_length,
  output logic [7:0]               last_slot,
  input  logic                     schedule_armed,
  input  logic                     schedule_bank,
  output logic                     host_enable,
  output logic                     host_write,
  output logic [7:0]               host_addr,
  output logic [31:0]              host_wdata,
  input  logic [31:0]              host_rdata,

  // events and times
  input  logic                     dump_granted,
  input  logic [CHANNELS-1:0]      lane_overrun,
  input  logic [CHANNELS-1:0]      lane_record_dropped,
  input  logic                     writer_record_dropped,
  input  logic                     sample_dropped,
  input  logic                     time_pulse,
  input  logic                     swap_done,
  input  logic [TIME_BITS-1:0]     timebase,
  input  logic [TIME_BITS-1:0]     tp_stamp,
  input  logic [31:0]              sample_count,

  output logic                     bist_start
);

  localparam int EVENT_BITS = $clog2(CHANNELS + 2);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    SCHEDULE,
    COMMIT
  } state_t;

  state_t                 state;
  logic                   request_seen;
  logic                   ring_seen;
  logic                   start;
  logic                   write_q;
  logic [ADDR_BITS-1:0]   addr_q;
  logic [31:0]            data_q;

  // --------------------------------------------------------------------------
  // Command crossing, core end
  // --------------------------------------------------------------------------

  // Both follow the ring continuously, with no reset of their own.
  sync_cell u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (command_request),
    .q     (request_seen)
  );

  sync_cell u_ring_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ring_ready),
    .q     (ring_seen)
  );

  // After a core reset the ring withdraws a request that the reset cut off.
  // The first cycles out of reset wait for that change to pass the
  // synchronizer, so a stale request never starts.
  logic [1:0] settle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  assign start = (state == IDLE) & (settle == 2'd3) & ring_seen & (request_seen != command_ack);

  // The command words were stable for a ring cycle before the request
  // toggled, so they are taken once the toggle has been synchronized.
  always_ff @(posedge command_clk) begin
    if (start) begin
      write_q <= command_write;
      addr_q  <= command_addr;
      data_q  <= command_data;
    end
  end

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic                   lane_space;
  logic                   schedule_space;
  logic [3:0]             lane_index;
  logic [3:0]             lane_offset;
  logic                   lane_exists;
  logic                   schedule_refused;
  logic                   do_write;
  logic                   do_read;
  logic                   known;
  logic [31:0]            read_data;

  assign lane_space     = (addr_q[11:8] == ADDR_LANE_BASE[11:8]);
  assign schedule_space = (addr_q[11:8] == ADDR_SCHEDULE_BASE[11:8]);
  assign lane_index     = addr_q[7:4];
  assign lane_offset    = addr_q[3:0];
  assign lane_exists    = lane_space & ({1'b0, lane_index} < 5'(CHANNELS)) & (lane_offset < 4'd3);

  assign schedule_refused = schedule_space & schedule_armed;
  assign do_write         = (state == EXECUTE) & write_q;
  assign do_read          = (state == EXECUTE) & ~write_q;

  // --------------------------------------------------------------------------
  // Clock gates
  // --------------------------------------------------------------------------

  logic command_clk;
  logic config_clk;
  logic event_clk;
  logic command_busy;
  logic any_event;

  assign command_busy = (state != IDLE) | (request_seen != command_ack);

  clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_busy),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  // The gate also opens during reset, so that a simulation starting with
  // the reset already low still loads the non-zero reset values.
  clock_gate u_config_gate (
    .clk         (clk),
    .enable      (do_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  clock_gate u_event_gate (
    .clk         (clk),
    .enable      (any_event | dump_granted | (state == EXECUTE)),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  // --------------------------------------------------------------------------
  // Configuration registers
  // --------------------------------------------------------------------------

  logic [CHANNELS-1:0]    run_q;
  logic [15:0]            epoch_q;
  logic [15:0]            hold_q;
  logic [11:0]            detect_q;
  logic [23:0]            loop_q;
  logic                   enable_q;
  logic                   align_q;
  logic [23:0]            timing_q;
  logic [4:0]             irq_enable_q;

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q        <= '0;
      epoch_q      <= 16'd40920;
      hold_q       <= 16'd1;
      detect_q     <= 12'hFFF;
      loop_q       <= '0;
      enable_q     <= 1'b0;
      align_q      <= 1'b0;
      timing_q     <= 24'h00_0001;
      irq_enable_q <= '0;
    end else if (do_write) begin
      if ((addr_q == ADDR_LANE_RUN))         run_q        <= data_q[CHANNELS-1:0];
      if ((addr_q == ADDR_EPOCH_LEN))        epoch_q      <= data_q[15:0];
      if ((addr_q == ADDR_HOLD_THRESHOLD))   hold_q       <= data_q[15:0];
      if ((addr_q == ADDR_DETECT_THRESHOLD)) detect_q     <= data_q[11:0];
      if ((addr_q == ADDR_LOOP_CTRL))        loop_q       <= data_q[23:0];
      if ((addr_q == ADDR_SCHED_CTRL))       enable_q     <= data_q[0];
      if ((addr_q == ADDR_SCHED_CTRL))       align_q      <= data_q[1];
      if ((addr_q == ADDR_SCHED_TIMING))     timing_q     <= data_q[23:0];
      if ((addr_q == ADDR_IRQ_ENABLE))       irq_enable_q <= data_q[4:0];
    end
  end

  assign lane_run                    = run_q;
  assign epoch_len                   = epoch_q;
  assign hold_threshold              = hold_q;
  assign detect_threshold            = detect_q;
  assign loop_config.carrier_enable  = loop_q[0];
  assign loop_config.code_enable     = loop_q[1];
  assign loop_config.carrier_k1      = loop_q[8:4];
  assign loop_config.carrier_k2      = loop_q[13:9];
  assign loop_config.code_k1         = loop_q[18:14];
  assign loop_config.code_k2         = loop_q[23:19];
  assign schedule_enable             = enable_q;
  assign schedule_align              = align_q;
  assign slot_length                 = timing_q[15:0];
  assign last_slot                   = timing_q[23:16];

  // --------------------------------------------------------------------------
  // Lane registers
  // --------------------------------------------------------------------------

  logic [31:0] carrier_q [CHANNELS];
  logic [31:0] code_q    [CHANNELS];
  logic [26:0] init_q    [CHANNELS];

  for (genvar lane = 0; lane < CHANNELS; lane++) begin : g_lane

    logic selected;

    assign selected = do_write & lane_space & (lane_index == 4'(lane));

    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        carrier_q[lane] <= '0;
        code_q[lane]    <= '0;
        init_q[lane]    <= '0;
      end else if (selected) begin
        if (lane_offset == 4'd0) carrier_q[lane] <= data_q;
        if (lane_offset == 4'd1) code_q[lane]    <= data_q;
        if (lane_offset == 4'd2) init_q[lane]    <= data_q[26:0];
      end
    end

    assign lane_config[lane].carrier_freq = carrier_q[lane];
    assign lane_config[lane].code_freq    = code_q[lane];
    assign lane_config[lane].seed         = init_q[lane][9:0];
    assign lane_config[lane].halfchip     = init_q[lane][20:10];
    assign lane_config[lane].pseudolite   = init_q[lane][25:21];
    assign lane_config[lane].near         = init_q[lane][26];

  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  function automatic logic [EVENT_BITS-1:0] count_ones(input logic [CHANNELS:0] bits);
    logic [EVENT_BITS-1:0] total;
    total = '0;
    for (int index = 0; index <= CHANNELS; index++) begin
      total = total + EVENT_BITS'(bits[index]);
    end
    return total;
  endfunction

  logic [31:0] dumps_q;
  logic [31:0] overruns_q;
  logic [31:0] records_q;
  logic [31:0] samples_q;
  logic [31:0] dumps_next;
  logic [31:0] overruns_next;
  logic [31:0] records_next;
  logic [31:0] samples_next;
  logic [31:0] snapshot_q;

  logic [EVENT_BITS-1:0] overrun_events;
  logic [EVENT_BITS-1:0] record_events;
  logic                  dumps_clear;
  logic                  overruns_clear;
  logic                  records_clear;
  logic                  samples_clear;

  assign overrun_events = count_ones({1'b0, lane_overrun});
  assign record_events  = count_ones({writer_record_dropped, lane_record_dropped});

  // A read returns the count including the events of its own cycle.
  assign dumps_next    = dumps_q + 32'(dump_granted);
  assign overruns_next = overruns_q + 32'(overrun_events);
  assign records_next  = records_q + 32'(record_events);
  assign samples_next  = samples_q + 32'(sample_dropped);

  assign dumps_clear    = do_write & (addr_q == ADDR_DUMPS_ACCEPTED);
  assign overruns_clear = do_write & (addr_q == ADDR_OVERRUNS);
  assign records_clear  = do_write & (addr_q == ADDR_RECORDS_DROPPED);
  assign samples_clear  = do_write & (addr_q == ADDR_SAMPLES_DROPPED);

  // A clear written in the cycle of an event wins.
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      dumps_q <= '0;
    end else if (dumps_clear) begin
      dumps_q <= '0;
    end else if (dump_granted) begin
      dumps_q <= dumps_next;
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      overruns_q <= '0;
    end else if (overruns_clear) begin
      overruns_q <= '0;
    end else if (|lane_overrun) begin
      overruns_q <= overruns_next;
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      records_q <= '0;
    end else if (records_clear) begin
      records_q <= '0;
    end else if (writer_record_dropped | (|lane_record_dropped)) begin
      records_q <= records_next;
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      samples_q <= '0;
    end else if (samples_clear) begin
      samples_q <= '0;
    end else if (sample_dropped) begin
      samples_q <= samples_next;
    end
  end

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_q <= '0;
    end else if (do_read & (addr_q == ADDR_DUMPS_ACCEPTED)) begin
      snapshot_q <= timebase;
    end
  end

  // --------------------------------------------------------------------------
  // Interrupts
  // --------------------------------------------------------------------------

  logic [4:0] irq_status_q;
  logic [4:0] irq_events;
  logic [4:0] irq_clear;

  assign irq_events[IRQ_RECORD_DROPPED] = writer_record_dropped | (|lane_record_dropped);
  assign irq_events[IRQ_OVERRUN]        = |lane_overrun;
  assign irq_events[IRQ_TIME_PULSE]     = time_pulse;
  assign irq_events[IRQ_SWAP_DONE]      = swap_done;
  assign irq_events[IRQ_SAMPLE_DROPPED] = sample_dropped;

  assign any_event = |irq_events;

  assign irq_clear = (do_write & (addr_q == ADDR_IRQ_STATUS)) ? data_q[4:0] : 5'd0;

  // An event in the cycle of its clear keeps the bit set.
  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= '0;
    end else if ((|irq_events) | (|irq_clear)) begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_level <= 1'b0;
    end else begin
      irq_level <= |(irq_status_q & irq_enable_q);
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] lane_data;

  always_comb begin
    lane_data = '0;
    for (int lane = 0; lane < CHANNELS; lane++) begin
      if (lane_index == 4'(lane)) begin
        case (lane_offset)
          4'd0:    lane_data = carrier_q[lane];
          4'd1:    lane_data = code_q[lane];
          4'd2:    lane_data = 32'(init_q[lane]);
          default: lane_data = '0;
        endcase
      end
    end
  end

  always_comb begin
    known     = 1'b1;
    read_data = '0;
    case (addr_q)
      ADDR_ID:               read_data = CHIP_ID + 32'(CHANNELS);
      ADDR_LANE_RUN:         read_data = 32'(run_q);
      ADDR_LANE_ACTIVE:      read_data = 32'(lane_active);
      ADDR_EPOCH_LEN:        read_data = 32'(epoch_q);
      ADDR_HOLD_THRESHOLD:   read_data = 32'(hold_q);
      ADDR_DETECT_THRESHOLD: read_data = 32'(detect_q);
      ADDR_LOOP_CTRL:        read_data = 32'(loop_q);
      ADDR_SCHED_CTRL:       read_data = {28'd0, schedule_bank, schedule_armed, align_q, enable_q};
      ADDR_SCHED_TIMING:     read_data = 32'(timing_q);
      ADDR_IRQ_STATUS:       read_data = 32'(irq_status_q);
      ADDR_IRQ_ENABLE:       read_data = 32'(irq_enable_q);
      ADDR_BIST_CTRL:        read_data = '0;
      ADDR_TIMEBASE:         read_data = timebase;
      ADDR_TP_STAMP:         read_data = tp_stamp;
      ADDR_DUMPS_ACCEPTED:   read_data = dumps_next;
      ADDR_OVERRUNS:         read_data = overruns_next;
      ADDR_RECORDS_DROPPED:  read_data = records_next;
      ADDR_SAMPLES_DROPPED:  read_data = samples_next;
      ADDR_SNAPSHOT_TIME:    read_data = snapshot_q;
      ADDR_SAMPLE_COUNT:     read_data = sample_count;
      default: begin
        known     = lane_exists | schedule_space;
        read_data = lane_data;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Schedule memory access
  // --------------------------------------------------------------------------

  assign host_enable = (state == EXECUTE) & schedule_space & ~schedule_armed;
  assign host_write  = write_q;
  assign host_addr   = addr_q[7:0];
  assign host_wdata  = data_q;

  // --------------------------------------------------------------------------
  // Execution
  // --------------------------------------------------------------------------

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE:     if (start) state <= EXECUTE;
        EXECUTE:  state <= host_enable ? SCHEDULE : COMMIT;
        SCHEDULE: state <= COMMIT;
        default:  state <= IDLE;
      endcase
    end
  end

  // Pulses for the sequencer and the BIST land in the commit cycle, together
  // with the acknowledge, so a write that starts the BIST is still answered.
  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_arm <= 1'b0;
      bist_start   <= 1'b0;
    end else begin
      schedule_arm <= do_write & (addr_q == ADDR_SCHED_CTRL) & data_q[2];
      bist_start   <= do_write & (addr_q == ADDR_BIST_CTRL) & data_q[0];
    end
  end

  // --------------------------------------------------------------------------
  // Response and acknowledge
  // --------------------------------------------------------------------------

  // Neither has a reset, because the ring samples them. The response is
  // loaded one cycle before the acknowledge toggles, so a core reset that
  // cuts into the access stops the toggle rather than corrupting the data.
  always_ff @(posedge command_clk) begin
    if (state == EXECUTE) begin
      if (!known) begin
        response_status <= STATUS_BAD_ADDR;
      end else if (schedule_refused) begin
        response_status <= STATUS_BUSY;
      end else begin
        response_status <= STATUS_OK;
      end
      response_data <= (known & ~schedule_refused & ~write_q) ? read_data : '0;
    end else if ((state == SCHEDULE) & ~write_q) begin
      response_data <= host_rdata;
    end
  end

  // With the ring in reset an idle core follows the request, so a command
  // that has not started is dropped whole.
  always_ff @(posedge command_clk) begin
    if ((state == IDLE) & ~ring_seen) begin
      command_ack <= request_seen;
    end else if (state == COMMIT) begin
      command_ack <= ~command_ack;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

endmodule
