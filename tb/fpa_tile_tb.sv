// ============================================================================
// fpa_tile_tb.sv   Self-checking testbench of one force tile
// ============================================================================

`timescale 1ns/1ps

module fpa_tile_tb;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  // A pass drains 3 * TILES beats, with 12 tiles
  localparam int  PASS_DRAINS  = 36;
  localparam int  ARM_TILES    = 6;
  localparam int  FLUSH_WORDS  = 40;
  localparam int  PAIR_CYCLES  = 8;
  localparam int  RESET_CYCLES = 8;
  localparam int  MAX_FLIGHTS  = 8;

  // Distances closer than this share may compare either way after rounding
  localparam real MARGIN = 1.0e-3;

  localparam logic [2:0] OP_NOP    = 3'd0;
  localparam logic [2:0] OP_FIELD  = 3'd1;
  localparam logic [2:0] OP_LOAD   = 3'd2;
  localparam logic [2:0] OP_PARAM  = 3'd3;
  localparam logic [2:0] OP_CONFIG = 3'd4;

  localparam int NOT_COUNTED = 0;
  localparam int COUNTED     = 1;
  localparam int UNDECIDED   = 2;

  localparam int NEAREST_CLEAR   = 0;
  localparam int NEAREST_SET     = 1;
  localparam int NEAREST_UNKNOWN = 2;

  localparam int UPSTREAM_ARM    = 0;
  localparam int UPSTREAM_RANDOM = 1;

  localparam int DISTANCE_NEAR = 0;
  localparam int DISTANCE_FAR  = 1;
  localparam int DISTANCE_ZERO = 2;
  localparam int DISTANCE_BAD  = 3;

  // Jerk sums and the overflow bit of beat 2
  localparam logic [127:0] JERK_MASK = 128'h00200000_ffffffff_ffffffff_ffffffff;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         bc_rst;
  logic         bc_stall;
  logic [2:0]   bc_op;
  logic [3:0]   bc_tile;
  logic         bc_slot;
  logic [9:0]   bc_index;
  logic         bc_drain;
  logic [191:0] bc_pos;
  logic [74:0]  bc_vel;
  logic [24:0]  bc_mass;
  logic [3:0]   tile_id;
  logic         chain_in_valid;
  logic [127:0] chain_in_data;
  logic         chain_out_valid;
  logic [127:0] chain_out_data;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  fpa_tile dut (
    .clk             (clk),
    .bc_rst          (bc_rst),
    .bc_stall        (bc_stall),
    .bc_op           (bc_op),
    .bc_tile         (bc_tile),
    .bc_slot         (bc_slot),
    .bc_index        (bc_index),
    .bc_drain        (bc_drain),
    .bc_pos          (bc_pos),
    .bc_vel          (bc_vel),
    .bc_mass         (bc_mass),
    .tile_id         (tile_id),
    .chain_in_valid  (chain_in_valid),
    .chain_in_data   (chain_in_data),
    .chain_out_valid (chain_out_valid),
    .chain_out_data  (chain_out_data),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name;
  int unsigned seed;
  real         period_ns;
  longint      period_ps;
  longint      clk_low_ps;
  longint      clk_high_ps;
  real         sample_delay;
  real         drive_delay;
  real         upstream_delay;

  task automatic read_settings();
    test_name = "passes";
    seed      = 1;
    period_ns = 0.941;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps      = longint'($rtoi(period_ns * 1000.0 + 0.5));
    clk_high_ps    = period_ps / 2;
    clk_low_ps     = period_ps - clk_high_ps;
    sample_delay   = real'(period_ps / 8) / 1000.0;
    drive_delay    = real'(period_ps / 4) / 1000.0;
    upstream_delay = real'(3 * period_ps / 8) / 1000.0;
  endtask

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    read_settings();
    clk = 1'b0;
    #0.001;
    forever begin
      #(real'(clk_low_ps) / 1000.0);
      clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Own generator, so that every simulator draws the same sequence. Each
  // statement makes at most one draw, since the order of operands is free.
  longint unsigned random_state;

  function automatic longint unsigned random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    longint unsigned range;
    range = longint'(limit);
    return int'(random64() % range);
  endfunction

  function automatic bit chance(input int percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [127:0] random128();
    logic [127:0] value;
    value[127:64] = random64();
    value[63:0]   = random64();
    return value;
  endfunction

  function automatic logic [191:0] random192();
    logic [191:0] value;
    value[191:64] = random128();
    value[63:0]   = random64();
    return value;
  endfunction

  // Magnitude in [2^low, 2^(high + 1)), either sign
  function automatic logic [63:0] random_offset(input int low, input int high);
    int              exponent;
    longint unsigned magnitude;
    exponent  = low + random_below(high - low + 1);
    magnitude = (64'd1 << exponent) | (random64() & ((64'd1 << exponent) - 64'd1));
    return chance(50) ? -magnitude : magnitude;
  endfunction

  // ==========================================================================
  // Failure and finish
  // ==========================================================================

  bit finished;

  task automatic bench_fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    end
  endtask

  // ==========================================================================
  // Pair values
  // ==========================================================================

  function automatic real power_of_two(input int exponent);
    real value;
    value = 1.0;
    for (int i = 0; i < exponent; i++)
      value = value * 2.0;
    for (int i = 0; i > exponent; i--)
      value = value / 2.0;
    return value;
  endfunction

  function automatic real pair_value(input logic [24:0] pair);
    real magnitude;
    if (pair[23:16] == 8'd0)
      return 0.0;
    magnitude = (1.0 + real'(pair[15:0]) / 65536.0) * power_of_two(int'(pair[23:16]) - 127);
    return pair[24] ? -magnitude : magnitude;
  endfunction

  function automatic logic [24:0] random_pair(input bit negative, input int exponent);
    return {negative, 8'(exponent), 16'(random64())};
  endfunction

  // Exponent zero reads as zero, whatever the sign and fraction
  function automatic logic [24:0] random_zero();
    logic [24:0] pair;
    pair = random_pair(1'b0, 0);
    pair[24] = 1'(random64());
    return pair;
  endfunction

  // Zero, or below 32 in magnitude
  function automatic logic [24:0] random_velocity();
    bit negative;
    int exponent;
    if (chance(10))
      return random_zero();
    negative = chance(50);
    exponent = 117 + random_below(15);
    return random_pair(negative, exponent);
  endfunction

  function automatic logic [74:0] random_velocities();
    logic [74:0] velocity;
    for (int k = 0; k < 3; k++)
      velocity[25 * k +: 25] = random_velocity();
    return velocity;
  endfunction

  function automatic bit velocities_small(input logic [74:0] velocity);
    for (int k = 0; k < 3; k++)
      if (velocity[25 * k + 16 +: 8] > 8'd131)
        return 1'b0;
    return 1'b1;
  endfunction

  // ==========================================================================
  // Bus words
  // ==========================================================================

  typedef struct packed {
    logic         reset;
    logic         stall;
    logic         drain;
    logic [2:0]   op;
    logic [3:0]   tile;
    logic         slot;
    logic [9:0]   index;
    logic [191:0] position;
    logic [74:0]  velocity;
    logic [24:0]  mass;
  } word_t;

  function automatic word_t random_word();
    word_t word;
    word.reset    = 1'b0;
    word.stall    = 1'b0;
    word.drain    = 1'b0;
    word.op       = 3'(random64());
    word.tile     = 4'(random64());
    word.slot     = 1'(random64());
    word.index    = 10'(random64());
    word.position = random192();
    word.velocity = 75'(random128());
    word.mass     = 25'(random64());
    return word;
  endfunction

  // NOP codes 0 and 5 to 7
  function automatic word_t nop_word();
    word_t word;
    word    = random_word();
    word.op = 3'(4 + random_below(4));
    if (word.op == 3'd4)
      word.op = OP_NOP;
    return word;
  endfunction

  task automatic drive(input word_t word);
    bc_rst   = word.reset;
    bc_stall = word.stall;
    bc_drain = word.drain;
    bc_op    = word.op;
    bc_tile  = word.tile;
    bc_slot  = word.slot;
    bc_index = word.index;
    bc_pos   = word.position;
    bc_vel   = word.velocity;
    bc_mass  = word.mass;
  endtask

  function automatic word_t pins();
    word_t word;
    word.reset    = bc_rst;
    word.stall    = bc_stall;
    word.drain    = bc_drain;
    word.op       = bc_op;
    word.tile     = bc_tile;
    word.slot     = bc_slot;
    word.index    = bc_index;
    word.position = bc_pos;
    word.velocity = bc_vel;
    word.mass     = bc_mass;
    return word;
  endfunction

  // ==========================================================================
  // Bus driver
  // ==========================================================================

  longint cycle;
  int     stall_percent;
  int     drain_percent;
  int     drains_left;
  bit     in_field;
  bit     reset_injection;
  longint next_reset_cycle;

  // Pins change a quarter period after the edge, as from a relay register
  task automatic next_edge();
    @(posedge clk);
    #(drive_delay);
  endtask

  // Reset words from this cycle on, with no drain left to issue
  task automatic reset_words(input int length);
    word_t word;
    drains_left = 0;
    for (int i = 0; i < length; i++) begin
      if (i > 0)
        next_edge();
      word       = nop_word();
      word.reset = 1'b1;
      word.stall = chance(30);
      word.drain = chance(10);
      drive(word);
    end
  endtask

  // One cycle of the bus. A stalled cycle carries a random word, and a
  // drain may fall in any cycle.
  task automatic bus_cycle(input word_t word, output bit taken);
    bit stall;
    int gap;
    next_edge();
    stall = chance(stall_percent);

    // The word after an injected reset goes in its first cycle
    if (reset_injection && cycle >= next_reset_cycle) begin
      reset_words(RESET_CYCLES + random_below(4));
      gap              = 100 + random_below(400);
      next_reset_cycle = cycle + longint'(gap);
      if (chance(50) && !in_field)
        drains_left = 6;
      next_edge();
      stall = 1'b0;
    end

    if (stall)
      word = random_word();
    word.reset = 1'b0;
    word.stall = stall;
    word.drain = 1'b0;
    if (drains_left > 0)
      word.drain = chance(drain_percent);
    if (word.drain)
      drains_left--;
    drive(word);
    taken = !stall;
  endtask

  task automatic send(input word_t word);
    bit taken;
    taken = 1'b0;
    while (!taken)
      bus_cycle(word, taken);
  endtask

  task automatic send_nops(input int count);
    repeat (count)
      send(nop_word());
  endtask

  task automatic wait_drains();
    while (drains_left > 0)
      send(nop_word());
  endtask

  // ==========================================================================
  // Previous tile
  // ==========================================================================

  // In an arm, chain_in is the next tile's chain_out. Its beats fill during
  // the field phase and shift on the same drains, and zeros follow from the
  // far tile.
  int           upstream_mode;
  logic         upstream_valid [$];
  logic [127:0] upstream_data [$];
  bit           upstream_shifted;

  task automatic upstream_prepare(input int tiles);
    upstream_valid.delete();
    upstream_data.delete();
    for (int i = 0; i < 6 * tiles; i++) begin
      upstream_valid.push_back(1'b0);
      upstream_data.push_back('0);
    end
  endtask

  task automatic drive_upstream();
    int index;
    if (upstream_mode == UPSTREAM_RANDOM) begin
      if (chance(10) || upstream_shifted) begin
        chain_in_valid = 1'(random64());
        chain_in_data  = random128();
        if (chance(20))
          chain_in_data = '0;
      end
    end else begin
      if (chance(25) && in_field && upstream_valid.size() > 0) begin
        index = random_below(upstream_valid.size());
        upstream_data[index] = random128();
        foreach (upstream_valid[i])
          upstream_valid[i] = 1'b1;
      end
      chain_in_valid = upstream_valid.size() > 0 ? upstream_valid[0] : 1'b0;
      chain_in_data  = upstream_data.size() > 0 ? upstream_data[0] : '0;
    end
    upstream_shifted = 1'b0;
  endtask

  // Every slot upstream has taken a pair by the end of a field phase
  task automatic start_drains(input int count);
    foreach (upstream_valid[i]) begin
      upstream_valid[i] = 1'b1;
      if (chance(70))
        upstream_data[i] = random128();
    end
    drains_left += count;
  endtask

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Beat k counts from chain_out back, so slot s beat b is k = 3s + b. The
  // known mask marks the bits that the model can predict without the force
  // arithmetic. A bounded beat holds only sums of terms that stay far from
  // saturation, from zero.
  typedef struct packed {
    logic [127:0] value;
    logic [127:0] known;
    logic         bounded;
    logic         potential_positive;
    logic         from_chain;
    logic         paired;
    logic         counted;
  } beat_t;

  typedef struct packed {
    logic        slot;
    logic [7:0]  unstalled;
    logic        loaded;
    logic        self;
    logic        zero_distance;
    logic        in_bounds;
    logic [9:0]  index;
    logic [63:0] r2;
  } flight_t;

  word_t        registered;
  bit           reset_before;
  bit           model_live;
  logic         expected_valid [6];
  beat_t        expected_beat [6];
  flight_t      flights [MAX_FLIGHTS];
  int           flight_count;

  logic [191:0] slot_position [2];
  logic [74:0]  slot_velocity [2];
  logic [9:0]   slot_index [2];
  bit           slot_loaded [2];
  logic [24:0]  slot_cutoff [2];
  bit           cutoff_known [2];
  int           slot_scale [2];
  int           slot_jerk_scale [2];
  bit           scales_known [2];
  int           position_exponent;
  logic [24:0]  softening;
  bit           config_known;
  int           nearest_state [2];
  real          nearest_low [2];
  real          nearest_high [2];

  // Checks made
  longint valid_set_checks;
  longint valid_clear_checks;
  longint full_beat_checks;
  longint upstream_beat_checks;
  longint zero_slot_checks;
  longint count_checks;
  longint nearest_checks;
  longint potential_checks;
  longint resets_seen;

  function automatic beat_t zero_beat();
    beat_t beat;
    beat       = '0;
    beat.known = '1;
    return beat;
  endfunction

  function automatic bit sums_clear(input beat_t beat, input logic [127:0] mask);
    return beat.bounded || ((beat.known & mask) == mask && (beat.value & mask) == '0);
  endfunction

  // Reset clears the slots, so their cutoff is zero
  task automatic model_reset();
    if (!reset_before)
      resets_seen++;
    model_live = 1'b1;
    for (int k = 0; k < 6; k++) begin
      expected_valid[k] = 1'b0;
      expected_beat[k]  = zero_beat();
    end
    flight_count = 0;
    for (int s = 0; s < 2; s++) begin
      slot_loaded[s]   = 1'b0;
      slot_cutoff[s]   = '0;
      cutoff_known[s]  = 1'b1;
      scales_known[s]  = 1'b0;
      nearest_state[s] = NEAREST_CLEAR;
    end
    config_known = 1'b0;
    upstream_valid.delete();
    upstream_data.delete();
  endtask

  // Pair of a FIELD word for the z coordinate
  function automatic flight_t field_flight(input word_t word);
    flight_t     flight;
    int          s;
    int          p;
    real         sum;
    real         distance;
    logic [63:0] difference;

    s      = word.tile[2:0] == 3'd5 ? 1 : 0;
    flight = '0;
    flight.slot   = 1'(s);
    flight.index  = word.index;
    flight.loaded = slot_loaded[s] && config_known;
    if (!flight.loaded)
      return flight;

    flight.self          = word.index == slot_index[s];
    flight.zero_distance = 1'b1;
    sum = 0.0;
    for (int k = 0; k < 3; k++) begin
      difference = word.position[64 * k +: 64] - slot_position[s][64 * k +: 64];
      if (difference != '0)
        flight.zero_distance = 1'b0;
      distance = real'($signed(difference));
      sum      = sum + distance * distance;
    end
    p         = position_exponent;
    flight.r2 = $realtobits(sum * power_of_two(-2 * p));

    // Bounds under which no sum saturates and every potential term is positive
    flight.in_bounds = scales_known[s] && p >= 0 && p <= 8
                    && sum >= power_of_two(40) && sum <= power_of_two(68)
                    && pair_value(softening) >= 0.0
                    && pair_value(softening) <= power_of_two(30 - 2 * p)
                    && slot_scale[s] >= 40 - p && slot_scale[s] <= 60 - p
                    && slot_jerk_scale[s] <= 70 - 3 * p
                    && word.mass[24:16] == {1'b0, 8'd127}
                    && velocities_small(word.velocity)
                    && velocities_small(slot_velocity[s]);
    return flight;
  endfunction

  function automatic int classify(input flight_t flight);
    real r2;
    real cutoff;
    real h2;
    if (!cutoff_known[flight.slot])
      return UNDECIDED;
    if (slot_cutoff[flight.slot][23:16] == 8'd0)
      return NOT_COUNTED;
    if (!flight.loaded)
      return UNDECIDED;
    if (flight.self || flight.zero_distance)
      return NOT_COUNTED;
    r2     = $bitstoreal(flight.r2);
    cutoff = pair_value(slot_cutoff[flight.slot]);
    h2     = cutoff * cutoff;
    if (r2 < power_of_two(-100) || r2 > power_of_two(120) || h2 < power_of_two(-100) || h2 > power_of_two(120))
      return UNDECIDED;
    if (r2 < h2 * (1.0 - MARGIN))
      return COUNTED;
    if (r2 > h2 * (1.0 + MARGIN))
      return NOT_COUNTED;
    return UNDECIDED;
  endfunction

  // Slot and configuration words
  task automatic model_take(input word_t word);
    int s;
    s = int'(word.slot);

    if (flight_count > 0 && (word.op == OP_CONFIG || ((word.op == OP_LOAD || word.op == OP_PARAM) && word.tile == tile_id)))
      bench_fail($sformatf("stimulus: operation %0d with pairs in flight at cycle %0d", word.op, cycle));

    case (word.op)
      OP_LOAD:
        if (word.tile == tile_id) begin
          slot_position[s] = word.position;
          slot_velocity[s] = word.velocity;
          slot_index[s]    = word.index;
          slot_loaded[s]   = 1'b1;
        end
      OP_PARAM:
        if (word.tile == tile_id) begin
          slot_cutoff[s]     = word.mass;
          cutoff_known[s]    = 1'b1;
          slot_scale[s]      = int'($signed(word.velocity[7:0]));
          slot_jerk_scale[s] = int'($signed(word.velocity[15:8]));
          scales_known[s]    = 1'b1;
          nearest_state[s]   = NEAREST_CLEAR;
        end
      OP_CONFIG: begin
        softening         = word.mass;
        position_exponent = int'($signed(word.velocity[7:0]));
        config_known      = 1'b1;
      end
      OP_FIELD:
        if (word.tile[2:0] == 3'd2 || word.tile[2:0] == 3'd5) begin
          if (flight_count == MAX_FLIGHTS)
            bench_fail($sformatf("more than %0d pairs in flight at cycle %0d", MAX_FLIGHTS, cycle));
          else begin
            flights[flight_count] = field_flight(word);
            flight_count++;
          end
        end
      default: ;
    endcase
  endtask

  // Pair write: valid bits, count and nearest neighbor
  task automatic model_pair(input flight_t flight);
    int    s;
    int    first;
    int    outcome;
    bit    bounded;
    real   r2;
    beat_t beat;

    s     = int'(flight.slot);
    first = 3 * s;
    for (int b = 0; b < 3; b++) begin
      expected_valid[first + b]       = 1'b1;
      expected_beat[first + b].paired = 1'b1;
    end

    outcome = classify(flight);
    if (outcome == NOT_COUNTED)
      return;

    bounded = outcome == COUNTED && flight.in_bounds
           && sums_clear(expected_beat[first], '1)
           && sums_clear(expected_beat[first + 1], '1)
           && sums_clear(expected_beat[first + 2], JERK_MASK);

    for (int b = 0; b < 2; b++) begin
      expected_beat[first + b].known              = '0;
      expected_beat[first + b].bounded            = bounded;
      expected_beat[first + b].potential_positive = b == 1 && bounded;
      expected_beat[first + b].from_chain         = 1'b0;
      expected_beat[first + b].counted            = 1'b1;
    end

    beat = expected_beat[first + 2];
    beat.known[95:0] = '0;
    if (outcome == COUNTED)
      beat.value[116:106] = beat.value[116:106] + 11'd1;
    else
      beat.known[116:106] = '0;
    if (!bounded)
      beat.known[117] = 1'b0;

    // Nearest neighbor, undecided within the margin
    r2 = $bitstoreal(flight.r2);
    if (outcome == UNDECIDED || nearest_state[s] == NEAREST_UNKNOWN) begin
      nearest_state[s]  = NEAREST_UNKNOWN;
      beat.known[105:96] = '0;
    end else if (nearest_state[s] == NEAREST_CLEAR || r2 < nearest_low[s] * (1.0 - MARGIN)) begin
      nearest_state[s]   = NEAREST_SET;
      nearest_low[s]     = r2;
      nearest_high[s]    = r2;
      beat.value[105:96] = flight.index;
      beat.known[105:96] = '1;
    end else if (r2 <= nearest_high[s] * (1.0 + MARGIN)) begin
      if (r2 < nearest_low[s])
        nearest_low[s] = r2;
      if (r2 > nearest_high[s])
        nearest_high[s] = r2;
      beat.known[105:96] = '0;
    end

    beat.bounded    = bounded;
    beat.from_chain = 1'b0;
    beat.counted    = 1'b1;
    expected_beat[first + 2] = beat;
  endtask

  task automatic model_shift(input logic in_valid, input logic [127:0] in_data);
    beat_t leaving;
    leaving = expected_beat[0];
    if (leaving.known == '1) begin
      full_beat_checks++;
      if (leaving.from_chain && leaving.value != '0)
        upstream_beat_checks++;
      if (leaving.paired && !leaving.counted && leaving.value == '0)
        zero_slot_checks++;
    end
    if (leaving.counted && leaving.known[116:106] == '1 && leaving.value[116:106] != '0)
      count_checks++;
    if (leaving.counted && leaving.known[105:96] == '1)
      nearest_checks++;
    if (leaving.potential_positive)
      potential_checks++;

    for (int k = 0; k < 5; k++) begin
      expected_valid[k] = expected_valid[k + 1];
      expected_beat[k]  = expected_beat[k + 1];
    end
    expected_valid[5]            = in_valid;
    expected_beat[5]             = zero_beat();
    expected_beat[5].value       = in_data;
    expected_beat[5].from_chain  = 1'b1;
  endtask

  // One clock edge, acting on the values that the tile registered at the
  // edge before
  task automatic model_step();
    word_t        word;
    flight_t      due_flight;
    bit           due;
    logic         in_valid;
    logic [127:0] in_data;

    word       = registered;
    in_valid   = chain_in_valid;
    in_data    = chain_in_data;
    registered = pins();

    if (word.reset === 1'b1) begin
      model_reset();
      reset_before = 1'b1;
      return;
    end
    reset_before = 1'b0;
    if (!model_live)
      return;

    // Pairs age in unstalled cycles only
    due = 1'b0;
    if (!word.stall) begin
      for (int i = 0; i < flight_count; i++)
        flights[i].unstalled = flights[i].unstalled + 8'd1;
      if (flight_count > 0 && flights[0].unstalled == 8'(PAIR_CYCLES)) begin
        due_flight = flights[0];
        for (int i = 1; i < flight_count; i++)
          flights[i - 1] = flights[i];
        flight_count--;
        due = 1'b1;
      end
    end

    if (word.drain) begin
      if (due)
        bench_fail($sformatf("stimulus: drain in the cycle of a pair write, cycle %0d", cycle));
      model_shift(in_valid, in_data);
      if (upstream_valid.size() > 0) begin
        void'(upstream_valid.pop_front());
        void'(upstream_data.pop_front());
      end
      upstream_shifted = 1'b1;
    end else if (due) begin
      model_pair(due_flight);
    end

    if (!word.stall)
      model_take(word);
  endtask

  function automatic string valid_image();
    string image;
    image = "";
    for (int k = 5; k >= 0; k--)
      image = {image, expected_valid[k] ? "1" : "0"};
    return image;
  endfunction

  task automatic model_check();
    if (!model_live || finished)
      return;

    if (chain_out_valid !== expected_valid[0])
      bench_fail($sformatf("chain_out_valid %b, expected %b at cycle %0d (valid bits %s, first to last)",
                           chain_out_valid, expected_valid[0], cycle, valid_image()));
    if (expected_valid[0])
      valid_set_checks++;
    else
      valid_clear_checks++;

    if (((chain_out_data ^ expected_beat[0].value) & expected_beat[0].known) !== '0)
      bench_fail($sformatf("chain_out_data %h, expected %h under mask %h at cycle %0d",
                           chain_out_data, expected_beat[0].value, expected_beat[0].known, cycle));

    if (expected_beat[0].potential_positive && ($signed(chain_out_data[127:64]) > 64'sd0) !== 1'b1)
      bench_fail($sformatf("POT %h is not positive at cycle %0d", chain_out_data[127:64], cycle));
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    #(sample_delay);
    model_step();
    model_check();
    #(upstream_delay - sample_delay);
    drive_upstream();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  longint watchdog_cycles;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles)
      bench_fail($sformatf("watchdog at cycle %0d (%0d drains left)", cycle, drains_left));
  end

  // ==========================================================================
  // Slots and field particles
  // ==========================================================================

  // Cutoff radii near 2^36 position units. Near particles lie within 2^34
  // of a slot and far ones beyond 2^39, so no rounding decides a count.
  logic [191:0] plan_position [2];
  logic [9:0]   plan_index [2];

  function automatic int distance_class(input logic [191:0] field, input logic [191:0] active);
    real         sum;
    real         distance;
    bit          zero;
    bit          wide;
    logic [63:0] difference;
    sum  = 0.0;
    zero = 1'b1;
    wide = 1'b0;
    for (int k = 0; k < 3; k++) begin
      difference = field[64 * k +: 64] - active[64 * k +: 64];
      if (difference != '0)
        zero = 1'b0;
      distance = real'($signed(difference));
      if (distance >= power_of_two(46) || distance <= -power_of_two(46))
        wide = 1'b1;
      sum = sum + distance * distance;
    end
    if (zero)
      return DISTANCE_ZERO;
    if (sum >= power_of_two(40) && sum <= power_of_two(68))
      return DISTANCE_NEAR;
    if (sum >= power_of_two(78) && !wide)
      return DISTANCE_FAR;
    return DISTANCE_BAD;
  endfunction

  // Near, far, the slot's own index, or the slot's own position
  task automatic field_particle(output word_t word);
    int    kind;
    int    base;
    int    axis;
    bit    good;

    word          = random_word();
    word.op       = OP_FIELD;
    word.mass     = {1'b0, 8'd127, 16'(random64())};
    word.velocity = random_velocities();

    for (int attempt = 0; attempt < 100; attempt++) begin
      kind = random_below(100);
      base = random_below(2);
      axis = random_below(3);
      word.index = 10'(random64());
      while (word.index == plan_index[0] || word.index == plan_index[1])
        word.index = word.index + 10'd1;

      for (int k = 0; k < 3; k++) begin
        if (kind >= 60 && kind < 85)
          word.position[64 * k +: 64] = plan_position[base][64 * k +: 64]
                                      + random_offset(k == axis ? 39 : 0, k == axis ? 44 : 32);
        else if (kind >= 92)
          word.position[64 * k +: 64] = plan_position[base][64 * k +: 64];
        else
          word.position[64 * k +: 64] = plan_position[base][64 * k +: 64] + random_offset(20, 32);
      end
      if (kind >= 85 && kind < 92)
        word.index = plan_index[base];

      good = 1'b1;
      for (int s = 0; s < 2; s++)
        if (distance_class(word.position, plan_position[s]) == DISTANCE_BAD)
          good = 1'b0;
      if (good)
        return;
    end
    bench_fail("no field particle found at a clear distance from both slots");
  endtask

  function automatic logic [24:0] random_cutoff(input int exponent);
    if (chance(30))
      return random_zero();
    return random_pair(chance(20), 127 + 36 - exponent);
  endfunction

  // Configuration, both slots and words for other tiles, in random order
  task automatic gather();
    word_t words [$];
    word_t word;
    word_t swap;
    int    exponent;
    int    other;

    exponent         = random_below(9);
    plan_position[0] = random192();
    for (int k = 0; k < 3; k++)
      plan_position[1][64 * k +: 64] = plan_position[0][64 * k +: 64] + random_offset(21, 30);
    plan_index[0] = 10'(random64());
    plan_index[1] = plan_index[0] + 10'(1 + random_below(1023));

    word = random_word();
    word.op   = OP_CONFIG;
    word.mass = random_pair(1'b0, 127 + 10 - 2 * exponent + random_below(20));
    if (chance(30))
      word.mass = random_zero();
    word.velocity[7:0] = 8'(exponent);
    words.push_back(word);

    for (int s = 0; s < 2; s++) begin
      word = random_word();
      word.op       = OP_LOAD;
      word.tile     = tile_id;
      word.slot     = 1'(s);
      word.index    = plan_index[s];
      word.position = plan_position[s];
      word.velocity = random_velocities();
      words.push_back(word);

      word = random_word();
      word.op             = OP_PARAM;
      word.tile           = tile_id;
      word.slot           = 1'(s);
      word.mass           = random_cutoff(exponent);
      word.velocity[7:0]  = 8'(60 - exponent - random_below(21));
      word.velocity[15:8] = 8'(70 - 3 * exponent - random_below(11));
      words.push_back(word);
    end

    repeat (random_below(4)) begin
      word    = random_word();
      word.op = chance(50) ? OP_LOAD : OP_PARAM;
      while (word.tile == tile_id)
        word.tile = 4'(random64());
      words.push_back(word);
    end

    for (int i = words.size() - 1; i > 0; i--) begin
      other        = random_below(i + 1);
      swap         = words[i];
      words[i]     = words[other];
      words[other] = swap;
    end

    foreach (words[i]) begin
      if (chance(20))
        send_nops(1 + random_below(3));
      send(words[i]);
    end
  endtask

  // Six unstalled FIELD words per particle, waiting for the drains first
  task automatic field_phase(input int particles);
    word_t word;
    wait_drains();
    in_field = 1'b1;
    for (int p = 0; p < particles; p++) begin
      if (chance(30))
        send_nops(1 + random_below(2));
      field_particle(word);
      for (int step = 0; step < 6; step++) begin
        word.tile = {1'(random64()), 3'(step)};
        word.slot = 1'(random64());
        send(word);
      end
    end
    in_field = 1'b0;
  endtask

  // Drains start once the pipeline has emptied, 35 unstalled cycles after
  // the last FIELD word, with the top's margin
  task automatic flush();
    send_nops(FLUSH_WORDS);
  endtask

  // Six drains with zeros coming in, which show the accumulators clear
  task automatic drain_out();
    upstream_mode = UPSTREAM_ARM;
    upstream_prepare(0);
    drains_left += 6;
    wait_drains();
    send_nops(4);
  endtask

  task automatic pick_rates();
    case (random_below(4))
      0:       stall_percent = 0;
      1:       stall_percent = 50;
      default: stall_percent = 20;
    endcase
    drain_percent = 20 + random_below(81);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // passes: the top's order, one arm position per pass
  task automatic test_passes(input int passes);
    upstream_mode = UPSTREAM_ARM;
    pick_rates();
    gather();
    for (int pass = 0; pass < passes; pass++) begin
      pick_rates();
      upstream_prepare(random_below(ARM_TILES));
      field_phase(1 + random_below(16));
      flush();
      start_drains(PASS_DRAINS);
      if (pass < passes - 1)
        gather();
      wait_drains();
    end
    drain_out();
  endtask

  // mixed: field words, partial drains and new slots in any order
  task automatic test_mixed();
    bit busy;
    int choice;
    upstream_mode = UPSTREAM_RANDOM;
    pick_rates();
    gather();
    busy = 1'b0;
    for (int segment = 0; segment < 60; segment++) begin
      pick_rates();
      choice = random_below(100);
      if (choice < 40) begin
        field_phase(1 + random_below(4));
        busy = 1'b1;
      end else if (choice < 75) begin
        if (busy)
          flush();
        busy = 1'b0;
        drains_left += 1 + random_below(9);
        wait_drains();
      end else if (choice < 90) begin
        if (busy)
          flush();
        busy = 1'b0;
        gather();
      end else begin
        send_nops(1 + random_below(20));
      end
    end
    if (busy)
      flush();
    drain_out();
    drain_out();
  endtask

  // reset: passes with resets at random cycles
  task automatic test_reset();
    int gap;
    gap              = 50 + random_below(300);
    reset_injection  = 1'b1;
    next_reset_cycle = cycle + longint'(gap);
    test_passes(12);
    reset_injection  = 1'b0;
  endtask

  task automatic require(input longint count, input string what, inout string missing);
    if (count == 0)
      missing = {missing, " ", what};
  endtask

  task automatic finish_run();
    string missing;
    missing = "";
    require(valid_set_checks, "chain_out_valid set", missing);
    require(valid_clear_checks, "chain_out_valid clear", missing);
    require(full_beat_checks, "whole beats", missing);
    require(upstream_beat_checks, "beats from chain_in", missing);
    require(count_checks, "COUNT", missing);
    if (test_name != "mixed") begin
      require(nearest_checks, "NN", missing);
      require(potential_checks, "POT", missing);
      require(zero_slot_checks, "slots with a zero cutoff", missing);
    end
    if (test_name == "reset" && resets_seen < 3)
      missing = {missing, " resets"};
    if (missing != "") begin
      bench_fail({"never checked:", missing});
      return;
    end

    $display("%s: %0d cycles, chain_out_valid %0d set and %0d clear, %0d whole beats (%0d from chain_in, %0d of zero-cutoff slots), COUNT %0d, NN %0d, POT %0d, %0d resets",
             test_name, cycle, valid_set_checks, valid_clear_checks, full_beat_checks, upstream_beat_checks,
             zero_slot_checks, count_checks, nearest_checks, potential_checks, resets_seen);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    word_t word;

    finished             = 1'b0;
    cycle                = 0;
    stall_percent        = 20;
    drain_percent        = 50;
    drains_left          = 0;
    in_field             = 1'b0;
    reset_injection      = 1'b0;
    next_reset_cycle     = 0;
    upstream_mode        = UPSTREAM_ARM;
    upstream_shifted     = 1'b0;
    registered           = '0;
    reset_before         = 1'b0;
    model_live           = 1'b0;
    flight_count         = 0;
    config_known         = 1'b0;
    position_exponent    = 0;
    softening            = '0;
    valid_set_checks     = 0;
    valid_clear_checks   = 0;
    full_beat_checks     = 0;
    upstream_beat_checks = 0;
    zero_slot_checks     = 0;
    count_checks         = 0;
    nearest_checks       = 0;
    potential_checks     = 0;
    resets_seen          = 0;
    watchdog_cycles      = 20000;
    for (int s = 0; s < 2; s++) begin
      slot_loaded[s]   = 1'b0;
      cutoff_known[s]  = 1'b0;
      scales_known[s]  = 1'b0;
      nearest_state[s] = NEAREST_UNKNOWN;
    end
    read_settings();
    random_state = 64'h2545f4914f6cdd1d ^ (longint'(seed) * 64'h0000000100000001);

    // Power-up reset, longer than the top's shortest
    tile_id        = 4'(random_below(12));
    scan_en        = 1'b0;
    scan_in        = '0;
    chain_in_valid = 1'b0;
    chain_in_data  = '0;
    word           = nop_word();
    word.reset     = 1'b1;
    drive(word);
    next_edge();
    reset_words(RESET_CYCLES + random_below(4));

    case (test_name)
      "passes": test_passes(16);
      "mixed":  test_mixed();
      "reset":  test_reset();
      default:  bench_fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
