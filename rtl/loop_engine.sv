// ============================================================================
// loop_engine.sv : normalized discriminators and carrier and code loops
// ============================================================================

module loop_engine
  import brubru_pkg::*;
#(
  parameter int CHANNELS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    dump_valid,
  input  logic [LANE_BITS-1:0]    dump_lane,
  input  dump_t                   dump,
  input  logic [15:0]             grant_stamp,

  input  logic [COUNT_BITS-1:0]   hold_threshold,
  input  loop_config_t            loop_config,
  input  logic [CHANNELS-1:0]     lane_start,

  output logic                    state_read_enable,
  output logic [7:0]              state_read_address,
  input  logic [31:0]             carrier_state_read,
  input  logic [31:0]             code_state_read,
  output logic                    state_write_enable,
  output logic [7:0]              state_write_address,
  output logic [31:0]             carrier_state_write,
  output logic [31:0]             code_state_write,

  output reload_t                 reload,
  output completion_t             completion,
  output logic                    busy
);

  // --------------------------------------------------------------------------
  // Types and tables
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [LANE_BITS-1:0]         lane;
    logic [TAG_BITS-1:0]          tag;
    logic [15:0]                  stamp;
    logic                         hold;
  } control_t;

  typedef struct packed {
    logic [31:0]                  carrier;
    logic [31:0]                  code;
  } words_t;

  // Radix-4 digit of the reciprocal, one-hot magnitude
  typedef struct packed {
    logic                         negative;
    logic                         twice;
    logic                         once;
  } digit_t;

  // The top digit of a reciprocal of at most 2^17 is 0, 1 or 2
  typedef struct packed {
    logic                         top_twice;
    logic                         top_once;
    digit_t [7:0]                 digits;
  } reciprocal_t;

  // R = 2^23 / (64 + m) stored as its digits, so that stage 4 starts with the
  // partial products. R = 2^17 (m = 0) is stored as the top digit 2.
  function automatic reciprocal_t [63:0] reciprocal_table();
    for (int m = 0; m < 64; m++) begin
      logic [18:0] r;
      int digit;
      r = 19'((1 << 23) / (64 + m));
      reciprocal_table[m] = '0;
      for (int j = 0; j < 8; j++) begin
        digit = int'(r[2 * j]) + ((j > 0) ? int'(r[2 * j - 1]) : 0) - 2 * int'(r[2 * j + 1]);
        reciprocal_table[m].digits[j].negative = digit < 0;
        reciprocal_table[m].digits[j].once = (digit == 1) || (digit == -1);
        reciprocal_table[m].digits[j].twice = (digit == 2) || (digit == -2);
      end
      digit = (m == 0) ? 2 : int'(r[16]) + int'(r[15]);
      reciprocal_table[m].top_once = digit == 1;
      reciprocal_table[m].top_twice = digit == 2;
    end
  endfunction

  localparam reciprocal_t [63:0] RECIPROCAL = reciprocal_table();

  // Product of a discriminator and R in carry-save form, modulo 2^45
  typedef struct packed {
    logic [44:0]                  sum;
    logic [44:4]                  carry;
  } product_t;

  function automatic logic signed [17:0] saturate(logic signed [25:0] value);
    if (value > 26'sd131071)
      return 18'sd131071;
    else if (value < -26'sd131072)
      return -18'sd131072;
    else
      return value[17:0];
  endfunction

  // Full adders on every column, the carries one column up
  function automatic logic [1:0][44:0] compress(logic [44:0] a, logic [44:0] b, logic [44:0] c);
    compress[0] = a ^ b ^ c;
    compress[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // Nine radix-4 partial products reduced to a sum and a carry row. Each row
  // has its sign bit inverted, and the constant that this leaves, -2^28
  // (4^9 - 1) / 3, is merged into the top of row 0. The +1 of a negated row
  // sits in the free low bits of the next row, and the top digit is never
  // negative. In this order of reduction at most two rows meet below bit 4,
  // so bits 3:0 of the carry row are always zero and are not kept.
  function automatic product_t product_rows(logic signed [27:0] multiplicand, reciprocal_t reciprocal);
    logic [28:0] once;
    logic [28:0] twice;
    logic [28:0] chosen;
    digit_t digit;
    logic [8:0][44:0] rows;
    logic [1:0][44:0] level0;
    logic [1:0][44:0] level1;
    logic [1:0][44:0] level2;
    logic [1:0][44:0] level3;
    logic [1:0][44:0] level4;
    logic [1:0][44:0] level5;
    logic [1:0][44:0] level6;

    once = 29'(multiplicand);
    twice = {once[27:0], 1'b0};
    for (int j = 0; j < 9; j++) begin
      digit = (j < 8) ? reciprocal.digits[j] : {1'b0, reciprocal.top_twice, reciprocal.top_once};
      chosen = ({29{digit.once}} & once) | ({29{digit.twice}} & twice);
      chosen = chosen ^ {29{digit.negative}};
      if (j == 0) begin
        rows[j] = {14'b01010101010101, !chosen[28], chosen[28], chosen};
      end else begin
        rows[j] = 45'({!chosen[28], chosen[27:0]}) << (2 * j);
        rows[j][2 * j - 2] = reciprocal.digits[j - 1].negative;
      end
    end

    level0 = compress(rows[0], rows[1], rows[2]);
    level1 = compress(rows[3], rows[4], rows[5]);
    level2 = compress(rows[6], rows[7], rows[8]);
    level3 = compress(level0[0], level0[1], level1[1]);
    level4 = compress(level1[0], level2[0], level2[1]);
    level5 = compress(level3[0], level3[1], level4[1]);
    level6 = compress(level5[0], level5[1], level4[0]);
    return '{sum: level6[0], carry: level6[1][44:4]};
  endfunction

  // Bits 47:16 of the step shifted left by the gain, which is (S 2^K) >> 16
  function automatic logic [31:0] gain_term(logic signed [27:0] step, logic [4:0] gain);
    logic signed [59:0] wide;
    wide = 60'(step) <<< gain;
    return wide[47:16];
  endfunction

  function automatic logic lane_bit(logic [CHANNELS-1:0] vector, logic [LANE_BITS-1:0] lane);
    logic found;
    found = 1'b0;
    for (int n = 0; n < CHANNELS; n++)
      if (lane == LANE_BITS'(n))
        found = vector[n];
    return found;
  endfunction

  // --------------------------------------------------------------------------
  // Pipeline registers
  // --------------------------------------------------------------------------
  logic                           s2_valid;
  logic                           s3_valid;
  logic                           s4_valid;
  logic                           s5_valid;
  logic                           s6_valid;
  logic                           s7_valid;
  logic                           s8_valid;

  control_t                       s2_control;
  control_t                       s3_control;
  control_t                       s4_control;
  control_t                       s5_control;
  control_t                       s6_control;
  control_t                       s7_control;
  control_t                       s8_control;

  loop_config_t                   s2_config;
  loop_config_t                   s3_config;
  loop_config_t                   s4_config;
  loop_config_t                   s5_config;

  words_t                         s2_words;
  words_t                         s3_words;
  words_t                         s4_words;
  words_t                         s5_state;
  words_t                         s6_integrator;
  words_t                         s6_fast;
  words_t                         s7_reload;
  words_t                         s8_reload;

  logic                           s5_seeded;
  logic                           s6_seeded;
  logic                           s7_seeded;
  logic                           s8_seeded;

  logic [CHANNELS-1:0]            state_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
    end else begin
      s2_valid <= dump_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
      s6_valid <= s5_valid;
      s7_valid <= s6_valid;
      s8_valid <= s7_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Stage 2: discriminators, leading one, hold
  // --------------------------------------------------------------------------
  logic signed [24:0] costas;
  logic signed [25:0] early_late;
  logic [23:0] early_i_flip;
  logic [23:0] early_q_flip;
  logic [23:0] late_i_flip;
  logic [23:0] late_q_flip;
  logic [3:0] lead;
  logic [15:0] normal;
  logic hold_now;

  assign costas = dump.prompt_i[23] ? -25'(dump.prompt_q) : 25'(dump.prompt_q);

  // Magnitude as ones' complement plus the sign bit, so that one adder tree
  // forms the whole early-minus-late sum
  assign early_i_flip = dump.early_i ^ {24{dump.early_i[23]}};
  assign early_q_flip = dump.early_q ^ {24{dump.early_q[23]}};
  assign late_i_flip = dump.late_i ^ {24{dump.late_i[23]}};
  assign late_q_flip = dump.late_q ^ {24{dump.late_q[23]}};

  assign early_late = 26'(early_i_flip) + 26'(early_q_flip) - 26'(late_i_flip) - 26'(late_q_flip)
                    + 26'(dump.early_i[23]) + 26'(dump.early_q[23])
                    - 26'(dump.late_i[23]) - 26'(dump.late_q[23]);

  always_comb begin
    lead = '0;
    for (int b = 0; b < COUNT_BITS; b++)
      if (dump.count[b])
        lead = 4'(b);
  end

  assign normal = dump.count << ~lead;
  assign hold_now = (dump.count == '0) || (dump.count < hold_threshold);

  // S = (D18 R) >> (7 + min(p, 10)) is formed as bits 44:17 of
  // D18 2^(10 - min(p, 10)) R, so that no shift follows the product. A count
  // of 2^11 or more shifts the discriminator right by p - 10 before the
  // saturation, a smaller one shifts the saturated value left by 10 - p.
  logic shift_right;
  logic [2:0] right_shift;
  logic [3:0] left_shift;

  assign shift_right = lead > 4'd10;
  assign right_shift = shift_right ? 3'(lead - 4'd10) : 3'd0;
  assign left_shift = shift_right ? 4'd0 : 4'(4'd10 - lead);

  logic signed [24:0] s2_costas;
  logic signed [25:0] s2_early_late;
  logic s2_shift_right;
  logic [2:0] s2_right_shift;
  logic [3:0] s2_left_shift;
  logic [5:0] s2_mantissa;

  always_ff @(posedge clk) begin
    s2_costas <= costas;
    s2_early_late <= early_late;
    s2_shift_right <= shift_right;
    s2_right_shift <= right_shift;
    s2_left_shift <= left_shift;
    s2_mantissa <= normal[14:9];
    s2_control.lane <= dump_lane;
    s2_control.tag <= dump.tag;
    s2_control.stamp <= grant_stamp;
    s2_control.hold <= hold_now;
    s2_config <= loop_config;
    s2_words.carrier <= dump.carrier_freq;
    s2_words.code <= dump.code_freq;
  end

  // --------------------------------------------------------------------------
  // Stage 3: reciprocal digits, saturated and aligned discriminators
  // --------------------------------------------------------------------------
  logic signed [27:0] s3_costas;
  logic signed [27:0] s3_early_late;
  reciprocal_t s3_reciprocal;

  // The two shifts are formed side by side and one is chosen. Their amounts
  // are kept apart, as one shared amount let synthesis chain the shifts.
  function automatic logic signed [27:0] align(logic signed [25:0] value, logic to_right, logic [2:0] right,
                                              logic [3:0] left);
    if (to_right)
      return 28'(saturate(value >>> right));
    else
      return 28'(saturate(value)) <<< left;
  endfunction

  always_ff @(posedge clk) begin
    s3_costas <= align(26'(s2_costas), s2_shift_right, s2_right_shift, s2_left_shift);
    s3_early_late <= align(s2_early_late, s2_shift_right, s2_right_shift, s2_left_shift);
    s3_reciprocal <= RECIPROCAL[s2_mantissa];
    s3_control <= s2_control;
    s3_config <= s2_config;
    s3_words <= s2_words;
  end

  // --------------------------------------------------------------------------
  // Stage 4: partial products in carry-save form, state read
  // --------------------------------------------------------------------------
  // Older dump of the same lane writing its state in this cycle
  logic forward_late;

  assign forward_late = s6_valid && !s6_control.hold && (s6_control.lane == s3_control.lane);

  // The state is read here so that the macro's late read data goes through
  // one select into the stage 5 register. The read is skipped when it would
  // meet the write of the same word, which the macro does not resolve.
  assign state_read_enable = s3_valid && !s3_control.hold && !forward_late;
  assign state_read_address = 8'(s3_control.lane);

  product_t s4_costas;
  product_t s4_early_late;
  logic s4_forwarded;
  logic s4_state_valid;

  always_ff @(posedge clk) begin
    s4_costas <= product_rows(s3_costas, s3_reciprocal);
    s4_early_late <= product_rows(s3_early_late, s3_reciprocal);
    s4_control <= s3_control;
    s4_config <= s3_config;
    s4_forwarded <= forward_late;
    s4_state_valid <= forward_late || lane_bit(state_valid, s3_control.lane);
    if (forward_late && !s3_control.hold)
      s4_words <= s6_integrator;
    else
      s4_words <= s3_words;
  end

  // --------------------------------------------------------------------------
  // Stage 5: low product carries, state select
  // --------------------------------------------------------------------------
  // Bits 16:0 of the products are needed only for their carry into bit 17.
  // The rest of the sum is formed in stage 6.
  logic [17:0] costas_low;
  logic [17:0] early_late_low;

  assign costas_low = 18'(s4_costas.sum[16:0]) + 18'({s4_costas.carry[16:4], 4'b0});
  assign early_late_low = 18'(s4_early_late.sum[16:0]) + 18'({s4_early_late.carry[16:4], 4'b0});

  // Older dump of the same lane two cycles ahead, its state not yet written
  logic forward_early;
  logic state_valid_now;
  logic use_forward;
  logic use_memory;
  words_t state_now;

  assign forward_early = s6_valid && !s6_control.hold && (s6_control.lane == s4_control.lane);
  assign state_valid_now = forward_early || s4_state_valid;
  assign use_forward = !s4_control.hold && forward_early;
  assign use_memory = !s4_control.hold && !s4_forwarded && s4_state_valid;

  always_comb begin
    if (use_forward)
      state_now = s6_integrator;
    else if (use_memory)
      state_now = {carrier_state_read, code_state_read};
    else
      state_now = s4_words;
  end

  logic [1:0][27:0] s5_costas;
  logic [1:0][27:0] s5_early_late;
  logic s5_costas_carry;
  logic s5_early_late_carry;

  always_ff @(posedge clk) begin
    s5_costas <= {s4_costas.carry[44:17], s4_costas.sum[44:17]};
    s5_early_late <= {s4_early_late.carry[44:17], s4_early_late.sum[44:17]};
    s5_costas_carry <= costas_low[17];
    s5_early_late_carry <= early_late_low[17];
    s5_state <= state_now;
    s5_seeded <= !s4_control.hold && !state_valid_now;
    s5_control <= s4_control;
    s5_config <= s4_config;
  end

  // --------------------------------------------------------------------------
  // Stage 6: scaled discriminators, loop filters
  // --------------------------------------------------------------------------
  logic signed [27:0] costas_scaled;
  logic signed [27:0] early_late_scaled;

  assign costas_scaled = s5_costas[0] + s5_costas[1] + 28'(s5_costas_carry);
  assign early_late_scaled = s5_early_late[0] + s5_early_late[1] + 28'(s5_early_late_carry);

  logic carrier_update;
  logic code_update;
  logic [31:0] carrier_fast;
  logic [31:0] carrier_slow;
  logic [31:0] code_fast;
  logic [31:0] code_slow;

  assign carrier_update = !s5_control.hold && s5_config.carrier_enable;
  assign code_update = !s5_control.hold && s5_config.code_enable;
  assign carrier_fast = carrier_update ? gain_term(costas_scaled, s5_config.carrier_k1) : '0;
  assign carrier_slow = carrier_update ? gain_term(costas_scaled, s5_config.carrier_k2) : '0;
  assign code_fast = code_update ? gain_term(early_late_scaled, s5_config.code_k1) : '0;
  assign code_slow = code_update ? gain_term(early_late_scaled, s5_config.code_k2) : '0;

  // The fast term is added to the new integrator in stages 7 and 8
  always_ff @(posedge clk) begin
    s6_integrator.carrier <= s5_state.carrier + carrier_slow;
    s6_integrator.code <= s5_state.code + code_slow;
    s6_fast.carrier <= carrier_fast;
    s6_fast.code <= code_fast;
    s6_seeded <= s5_seeded;
    s6_control <= s5_control;
  end

  // --------------------------------------------------------------------------
  // Stage 7: state write, low reload sums
  // --------------------------------------------------------------------------
  assign state_write_enable = s6_valid && !s6_control.hold;
  assign state_write_address = 8'(s6_control.lane);
  assign carrier_state_write = s6_integrator.carrier;
  assign code_state_write = s6_integrator.code;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_valid <= '0;
    end else begin
      for (int n = 0; n < CHANNELS; n++) begin
        if (lane_start[n])
          state_valid[n] <= 1'b0;
        else if (state_write_enable && s6_control.lane == LANE_BITS'(n))
          state_valid[n] <= 1'b1;
      end
    end
  end

  // The reload sums are split at bit 14 over stages 7 and 8, as stage 8 has
  // no other work.
  logic [14:0] carrier_low;
  logic [14:0] code_low;

  assign carrier_low = 15'(s6_integrator.carrier[13:0]) + 15'(s6_fast.carrier[13:0]);
  assign code_low = 15'(s6_integrator.code[13:0]) + 15'(s6_fast.code[13:0]);

  logic [17:0] s7_carrier_fast;
  logic [17:0] s7_code_fast;
  logic s7_carrier_carry;
  logic s7_code_carry;

  always_ff @(posedge clk) begin
    s7_reload.carrier <= {s6_integrator.carrier[31:14], carrier_low[13:0]};
    s7_reload.code <= {s6_integrator.code[31:14], code_low[13:0]};
    s7_carrier_fast <= s6_fast.carrier[31:14];
    s7_code_fast <= s6_fast.code[31:14];
    s7_carrier_carry <= carrier_low[14];
    s7_code_carry <= code_low[14];
    s7_seeded <= s6_seeded;
    s7_control <= s6_control;
  end

  // --------------------------------------------------------------------------
  // Stage 8: high reload sums, reload and completion
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    s8_reload.carrier <= {s7_reload.carrier[31:14] + s7_carrier_fast + 18'(s7_carrier_carry),
                          s7_reload.carrier[13:0]};
    s8_reload.code <= {s7_reload.code[31:14] + s7_code_fast + 18'(s7_code_carry), s7_reload.code[13:0]};
    s8_seeded <= s7_seeded;
    s8_control <= s7_control;
  end

  assign reload.valid = s8_valid;
  assign reload.lane = s8_control.lane;
  assign reload.hold = s8_control.hold;
  assign reload.carrier_freq = s8_reload.carrier;
  assign reload.code_freq = s8_reload.code;

  assign completion.valid = s8_valid;
  assign completion.lane = s8_control.lane;
  assign completion.hold = s8_control.hold;
  assign completion.seeded = s8_seeded;
  assign completion.tag = s8_control.tag;
  assign completion.grant_stamp = s8_control.stamp;
  assign completion.carrier_freq = s8_reload.carrier;
  assign completion.code_freq = s8_reload.code;

  assign busy = dump_valid | s2_valid | s3_valid | s4_valid | s5_valid | s6_valid
              | s7_valid | s8_valid | (|lane_start);

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------
  // The state-valid bit has no order against dumps in flight, so a lane
  // starts only after its last reload has landed.
  function automatic logic lane_in_flight(int n);
    return (dump_valid && dump_lane == LANE_BITS'(n))
        || (s2_valid && s2_control.lane == LANE_BITS'(n))
        || (s3_valid && s3_control.lane == LANE_BITS'(n))
        || (s4_valid && s4_control.lane == LANE_BITS'(n))
        || (s5_valid && s5_control.lane == LANE_BITS'(n))
        || (s6_valid && s6_control.lane == LANE_BITS'(n))
        || (s7_valid && s7_control.lane == LANE_BITS'(n))
        || (s8_valid && s8_control.lane == LANE_BITS'(n));
  endfunction

  for (genvar n = 0; n < CHANNELS; n++) begin : lane_checks
    start_when_drained : assert property (@(posedge clk) disable iff (!rst_n)
      lane_start[n] |-> !lane_in_flight(n));
  end

endmodule
