// ============================================================================
// brubru_pkg.sv : shared widths, buses and register addresses
// ============================================================================

package brubru_pkg;

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------
  localparam int SAMPLE_BITS     = 4;
  localparam int ACC_BITS        = 24;
  localparam int COUNT_BITS      = 16;
  localparam int PHASE_BITS      = 32;
  localparam int FREQ_BITS       = 32;
  localparam int HALFCHIP_BITS   = 11;
  localparam int TIME_BITS       = 32;
  localparam int LANE_BITS       = 4;
  localparam int WINDOW_BITS     = 32;
  localparam int RECORD_WORDS    = 6;
  localparam int RECORD_BYTES    = RECORD_WORDS * 8;
  localparam int HALFCHIPS       = 2046;
  localparam int TAG_BITS        = 3;

  // fixed loop-engine pipeline, grant to NCO load
  localparam int RELOAD_LATENCY  = 9;

  // --------------------------------------------------------------------------
  // Sample stream into the lanes
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                          valid;
    logic signed [SAMPLE_BITS-1:0] i;
    logic signed [SAMPLE_BITS-1:0] q;
    logic                          flag;
    logic [WINDOW_BITS-1:0]        window;
  } sample_t;

  // --------------------------------------------------------------------------
  // Dump from a lane to the loop engine
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic signed [ACC_BITS-1:0]    early_i;
    logic signed [ACC_BITS-1:0]    early_q;
    logic signed [ACC_BITS-1:0]    prompt_i;
    logic signed [ACC_BITS-1:0]    prompt_q;
    logic signed [ACC_BITS-1:0]    late_i;
    logic signed [ACC_BITS-1:0]    late_q;
    logic [COUNT_BITS-1:0]         count;
    logic [FREQ_BITS-1:0]          carrier_freq;
    logic [FREQ_BITS-1:0]          code_freq;
    logic [TAG_BITS-1:0]           tag;
  } dump_t;

  // --------------------------------------------------------------------------
  // Record fields held in a lane until the writer takes them
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [TIME_BITS-1:0]          epoch_stamp;
    logic [23:0]                   sample_stamp;
    logic [23:0]                   carrier_phase;
    logic [23:0]                   code_phase;
    logic [HALFCHIP_BITS-1:0]      halfchip;
    logic                          overrun;
    logic [TAG_BITS-1:0]           tag;
  } lane_record_t;

  // --------------------------------------------------------------------------
  // Reload from the loop engine to the lanes
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                          valid;
    logic [LANE_BITS-1:0]          lane;
    logic                          hold;
    logic [FREQ_BITS-1:0]          carrier_freq;
    logic [FREQ_BITS-1:0]          code_freq;
  } reload_t;

  // --------------------------------------------------------------------------
  // Completion from the loop engine to the measurement writer
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                          valid;
    logic [LANE_BITS-1:0]          lane;
    logic                          hold;
    logic                          seeded;
    logic [TAG_BITS-1:0]           tag;
    logic [15:0]                   grant_stamp;
    logic [FREQ_BITS-1:0]          carrier_freq;
    logic [FREQ_BITS-1:0]          code_freq;
  } completion_t;

  // --------------------------------------------------------------------------
  // Per-lane configuration from the register file
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [FREQ_BITS-1:0]          carrier_freq;
    logic [FREQ_BITS-1:0]          code_freq;
    logic [9:0]                    seed;
    logic [HALFCHIP_BITS-1:0]      halfchip;
    logic [4:0]                    pseudolite;
    logic                          near;
  } lane_config_t;

  // --------------------------------------------------------------------------
  // Loop filter settings
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic                          carrier_enable;
    logic                          code_enable;
    logic [4:0]                    carrier_k1;
    logic [4:0]                    carrier_k2;
    logic [4:0]                    code_k1;
    logic [4:0]                    code_k2;
  } loop_config_t;

  // --------------------------------------------------------------------------
  // Ring frame
  // --------------------------------------------------------------------------
  localparam int FRAME_BITS      = 48;
  localparam int ADDR_BITS       = 12;
  localparam int RESPONSE_CYCLES = 8;

  localparam logic [1:0] STATUS_OK         = 2'd0;
  localparam logic [1:0] STATUS_CORE_RESET = 2'd1;
  localparam logic [1:0] STATUS_BUSY       = 2'd2;
  localparam logic [1:0] STATUS_BAD_ADDR   = 2'd3;

  // --------------------------------------------------------------------------
  // Register addresses (32-bit words)
  // --------------------------------------------------------------------------
  localparam logic [11:0] ADDR_ID               = 12'h000;
  localparam logic [11:0] ADDR_LANE_RUN         = 12'h001;
  localparam logic [11:0] ADDR_LANE_ACTIVE      = 12'h002;
  localparam logic [11:0] ADDR_HOLD_THRESHOLD   = 12'h004;
  localparam logic [11:0] ADDR_DETECT_THRESHOLD = 12'h005;
  localparam logic [11:0] ADDR_LOOP_CTRL        = 12'h006;
  localparam logic [11:0] ADDR_SCHED_CTRL       = 12'h007;
  localparam logic [11:0] ADDR_SCHED_TIMING     = 12'h008;
  localparam logic [11:0] ADDR_IRQ_STATUS       = 12'h009;
  localparam logic [11:0] ADDR_IRQ_ENABLE       = 12'h00A;
  localparam logic [11:0] ADDR_BIST_CTRL        = 12'h00B;
  localparam logic [11:0] ADDR_TIMEBASE         = 12'h00C;
  localparam logic [11:0] ADDR_TP_STAMP         = 12'h00D;
  localparam logic [11:0] ADDR_DUMPS_ACCEPTED   = 12'h010;
  localparam logic [11:0] ADDR_OVERRUNS         = 12'h011;
  localparam logic [11:0] ADDR_RECORDS_DROPPED  = 12'h012;
  localparam logic [11:0] ADDR_SAMPLES_DROPPED  = 12'h013;
  localparam logic [11:0] ADDR_SNAPSHOT_TIME    = 12'h014;
  localparam logic [11:0] ADDR_SAMPLE_COUNT     = 12'h015;
  localparam logic [11:0] ADDR_LANE_BASE        = 12'h100;
  localparam logic [11:0] ADDR_SCHEDULE_BASE    = 12'h200;

  localparam logic [31:0] CHIP_ID               = 32'hB2B2_0000;

  // interrupt status bits
  localparam int IRQ_RECORD_DROPPED = 0;
  localparam int IRQ_OVERRUN        = 1;
  localparam int IRQ_TIME_PULSE     = 2;
  localparam int IRQ_SWAP_DONE      = 3;
  localparam int IRQ_SAMPLE_DROPPED = 4;

endpackage
