// ============================================================================
// ring_values_tb.sv   Ring values of queued starts, reset-time updates and
//                     synchronizers that resolve apart
// ============================================================================

`timescale 1ns/1ps

module ring_values_tb;

  localparam int  TILES         = 12;
  localparam int  CHAINS        = TILES * 4 + 8;
  localparam int  ENTRIES       = 2 * TILES;
  localparam int  PARTICLES     = 1024;
  localparam int  LIST_ENTRIES  = 256;
  localparam real CLK_HALF      = 0.4705;
  localparam real RING_HALF     = 10.0;
  localparam int  BEAT_LIMIT    = 200;
  localparam int  PASS_LIMIT    = 40000;
  localparam int  CROSS_CYCLES  = 50;
  localparam int  HOLD_EDGE     = 14;
  localparam int  RELEASE_DELAY = 30;
  localparam int  IDLE_LOW      = 10;
  localparam int  IDLE_HIGH     = 30;
  localparam int  SHORT_FIELDS  = 64;

  // Ring segments A and B, which differ in system time and eps2
  localparam logic [127:0] RING_A = {48'd0, 8'h3a, 8'hec, 32'h4000_0000, 32'h38d1_b717};
  localparam logic [127:0] RING_B = {48'd0, 8'h3a, 8'hec, 32'h4000_1000, 32'h38a7_c5ac};

  logic              clk;
  logic              rst_n;
  logic              wr_valid;
  logic [255:0]      wr_data;
  logic              wr_last;
  logic              wr_ready;
  logic              res_valid;
  logic [127:0]      res_data;
  logic              res_last;
  logic              res_ready;
  logic              ring_clk;
  logic              ring_rst_n;
  logic              ring_in;
  logic              ring_shift;
  logic              ring_update;
  logic              ring_out;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  string       test;
  real         clk_half_asked;
  string       case_path;
  int unsigned seed;
  int          faults;
  bit          finished;

  ithaca_fpa #(
    .TILES (TILES)
  ) u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_last     (wr_last),
    .wr_ready    (wr_ready),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_last    (res_last),
    .res_ready   (res_ready),
    .ring_clk    (ring_clk),
    .ring_rst_n  (ring_rst_n),
    .ring_in     (ring_in),
    .ring_shift  (ring_shift),
    .ring_update (ring_update),
    .ring_out    (ring_out),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // +clk_half sets the clk half period in ns. One that is not positive is a
  // fault, and the clock keeps the default.
  real clk_half;

  initial begin
    if (!$value$plusargs("clk_half=%f", clk_half) || clk_half <= 0.0)
      clk_half = CLK_HALF;
    clk = 1'b0;
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Faults and finish
  // ==========================================================================

  task automatic fault(input string text);
    faults++;
    if (faults <= 20)
      $display("FAULT %0.3f ns %s", $realtime, text);
  endtask

  task automatic finish_case();
    if (finished)
      return;
    finished = 1'b1;
    $display("ring_values_tb: %s ended at %0.3f us", test, $realtime / 1000.0);
    if (faults == 0)
      $display("RING VALUES PASS %s", test);
    else
      $display("RING VALUES FAIL %s: %0d faults", test, faults);
    $finish;
  endtask

  // Watchdog
  real watchdog_ns;

  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fault($sformatf("watchdog: %s not ended after %0.1f us", test, watchdog_ns / 1000.0));
    finish_case();
  end

  function automatic string ring_text(input logic [79:0] value);
    return $sformatf("(P %h Et %h T %h eps2 %h)", value[79:72], value[71:64], value[63:32], value[31:0]);
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  int unsigned random_state;

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // clk_edge counts every rising edge of clk. release_edge is 0 at the
  // first edge that samples rst_n high and -1 while rst_n is low.
  int          clk_edge;
  int          release_edge;
  int          release_clk_edge;
  int          ring_edge;
  real         ring_edge_time;
  int          accepted_edge;
  int          takes;
  int          take_edge    [0:7];
  logic [79:0] take_ring    [0:7];
  logic [79:0] take_holding [0:7];
  int          result_beats;
  int          passes_ended;
  bit          ready_watch;
  int          ready_high;
  int          ready_first_high;

  always @(posedge clk) begin
    clk_edge++;
    if (rst_n !== 1'b1) begin
      release_edge = -1;
    end else begin
      release_edge++;
      if (release_edge == 0)
        release_clk_edge = clk_edge;
    end

    // Accepted write beats
    if (wr_valid === 1'b1 && wr_ready === 1'b1)
      accepted_edge = clk_edge;

    // wr_ready while a start waits, up to the second pass start
    if (ready_watch && takes < 2 && wr_ready !== 1'b0) begin
      if (ready_high == 0)
        ready_first_high = clk_edge;
      ready_high++;
    end

    // Ring values that the sequencer takes
    if (u_dut.start_take === 1'b1) begin
      if (takes < 8) begin
        take_edge[takes]    = clk_edge;
        take_ring[takes]    = u_dut.start_ring;
        take_holding[takes] = u_dut.u_ring_holding.holding;
      end
      takes++;
    end

    // Result stream
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      result_beats++;
      if (res_last === 1'b1)
        passes_ended++;
    end
  end

  always @(posedge ring_clk) begin
    ring_edge++;
    ring_edge_time = $realtime;
  end

  // ==========================================================================
  // Late synchronizer
  // ==========================================================================

  // Either shadow's acknowledge, on the clk side and as the ring side sees it
  wire acknowledge_up   = u_dut.u_ring_holding.acknowledge_a | u_dut.u_ring_holding.acknowledge_b;
  wire acknowledge_seen = u_dut.u_ring_segment.acknowledge_a_synced | u_dut.u_ring_segment.acknowledge_b_synced;

  // +late=request or +late=latest makes the first stage of that clk-side
  // synchronizer take every change one clk edge late, as a first stage that
  // resolves late would: just after the edge that takes a change, the stage
  // is forced back to its old value until before the next edge, which takes
  // the change again. The other synchronizer takes each change at once.
  // +late=acknowledge_a and +late=acknowledge_b do the same to a ring-side
  // synchronizer, one ring_clk edge late, and +late=all to all four at once.
  string late_sync;
  int    late_changes;
  int    request_late_changes;
  int    latest_late_changes;
  int    acknowledge_a_late_changes;
  int    acknowledge_b_late_changes;
  logic  request_stage_kept;
  logic  latest_stage_kept;
  logic  acknowledge_a_stage_kept;
  logic  acknowledge_b_stage_kept;
  bit    request_stage_held;
  bit    latest_stage_held;
  bit    acknowledge_a_stage_held;
  bit    acknowledge_b_stage_held;

  function automatic bit late_on(input string name);
    return late_sync == name || late_sync == "all";
  endfunction

  always @(posedge clk) begin
    #0.05;
    if (late_on("request")) begin
      if (!request_stage_held &&
          u_dut.u_ring_holding.u_request_sync.first_stage !== request_stage_kept) begin
        force u_dut.u_ring_holding.u_request_sync.first_stage = request_stage_kept;
        request_stage_held = 1'b1;
        late_changes++;
        request_late_changes++;
        #0.3;
        release u_dut.u_ring_holding.u_request_sync.first_stage;
      end else begin
        request_stage_held = 1'b0;
        request_stage_kept = u_dut.u_ring_holding.u_request_sync.first_stage;
      end
    end
  end

  always @(posedge clk) begin
    #0.05;
    if (late_on("latest")) begin
      if (!latest_stage_held &&
          u_dut.u_ring_holding.u_latest_sync.first_stage !== latest_stage_kept) begin
        force u_dut.u_ring_holding.u_latest_sync.first_stage = latest_stage_kept;
        latest_stage_held = 1'b1;
        late_changes++;
        latest_late_changes++;
        #0.3;
        release u_dut.u_ring_holding.u_latest_sync.first_stage;
      end else begin
        latest_stage_held = 1'b0;
        latest_stage_kept = u_dut.u_ring_holding.u_latest_sync.first_stage;
      end
    end
  end

  always @(posedge ring_clk) begin
    #0.05;
    if (late_on("acknowledge_a")) begin
      if (!acknowledge_a_stage_held &&
          u_dut.u_ring_segment.u_acknowledge_a_sync.first_stage !== acknowledge_a_stage_kept) begin
        force u_dut.u_ring_segment.u_acknowledge_a_sync.first_stage = acknowledge_a_stage_kept;
        acknowledge_a_stage_held = 1'b1;
        late_changes++;
        acknowledge_a_late_changes++;
        #0.3;
        release u_dut.u_ring_segment.u_acknowledge_a_sync.first_stage;
      end else begin
        acknowledge_a_stage_held = 1'b0;
        acknowledge_a_stage_kept = u_dut.u_ring_segment.u_acknowledge_a_sync.first_stage;
      end
    end
  end

  always @(posedge ring_clk) begin
    #0.05;
    if (late_on("acknowledge_b")) begin
      if (!acknowledge_b_stage_held &&
          u_dut.u_ring_segment.u_acknowledge_b_sync.first_stage !== acknowledge_b_stage_kept) begin
        force u_dut.u_ring_segment.u_acknowledge_b_sync.first_stage = acknowledge_b_stage_kept;
        acknowledge_b_stage_held = 1'b1;
        late_changes++;
        acknowledge_b_late_changes++;
        #0.3;
        release u_dut.u_ring_segment.u_acknowledge_b_sync.first_stage;
      end else begin
        acknowledge_b_stage_held = 1'b0;
        acknowledge_b_stage_kept = u_dut.u_ring_segment.u_acknowledge_b_sync.first_stage;
      end
    end
  end

  // Holding register from edge HOLD_EDGE after rst_n up to the start
  bit          holding_watch;
  logic [79:0] holding_expect;
  int          holding_checked;
  int          holding_wrong;
  int          holding_first_edge;
  logic [79:0] holding_first_value;

  always @(posedge clk) begin
    #0.1;
    if (holding_watch && release_edge >= HOLD_EDGE) begin
      holding_checked++;
      if (u_dut.u_ring_holding.holding !== holding_expect) begin
        if (holding_wrong == 0) begin
          holding_first_edge  = release_edge;
          holding_first_value = u_dut.u_ring_holding.holding;
        end
        holding_wrong++;
      end
    end
  end

  task automatic wait_passes(input int count, input string name);
    int waited;
    waited = 0;
    while (passes_ended < count && waited < PASS_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    #0.2;
    if (passes_ended < count)
      fault($sformatf("%s: %0d of %0d passes ended in %0d cycles", name, passes_ended, count, PASS_LIMIT));
  endtask

  // ==========================================================================
  // Particle data
  // ==========================================================================

  logic [511:0] rows   [0:PARTICLES-1];
  logic [63:0]  list_a [0:LIST_ENTRIES-1];
  logic [63:0]  list_b [0:LIST_ENTRIES-1];

  // The workload case supplies finite rows and entries
  task automatic load_data();
    $readmemh({case_path, "/rows.hex"}, rows);
    $readmemh({case_path, "/list_a.hex"}, list_a);
    $readmemh({case_path, "/list_b.hex"}, list_b);
    if ($isunknown(rows[PARTICLES - 1]) || $isunknown(list_a[LIST_ENTRIES - 1]) ||
        $isunknown(list_b[LIST_ENTRIES - 1]))
      fault({"rows or lists not read from ", case_path});
  endtask

  // ==========================================================================
  // Write beats
  // ==========================================================================

  int beat_edge;

  // Beat offered 0.2 ns after an edge, accepting edge in beat_edge
  task automatic send(input logic [255:0] data, input logic last);
    int waited;
    bit taken;

    wr_valid = 1'b1;
    wr_data  = data;
    wr_last  = last;
    waited   = 0;
    do begin
      @(posedge clk);
      waited++;
      taken = (wr_ready === 1'b1);
    end while (!taken && waited < BEAT_LIMIT);
    #0.2;
    wr_valid  = 1'b0;
    wr_data   = '0;
    wr_last   = 1'b0;
    beat_edge = taken ? accepted_edge : -1;
    if (!taken)
      fault($sformatf("write beat %h not taken in %0d cycles", data[63:0], BEAT_LIMIT));
  endtask

  function automatic logic [255:0] start_beat(input bit list, input int first, input int count,
                                              input int fields);
    logic [255:0] beat;
    beat        = '0;
    beat[7:0]   = 8'h03;
    beat[8]     = list;
    beat[23:16] = 8'(first);
    beat[29:24] = 6'(count);
    beat[42:32] = 11'(fields);
    return beat;
  endfunction

  task automatic write_rows();
    logic [255:0] beat;

    beat      = '0;
    beat[7:0] = 8'h01;
    send(beat, 1'b0);
    for (int i = 0; i < PARTICLES; i++) begin
      send(rows[i][255:0], 1'b0);
      send(rows[i][511:256], i == PARTICLES - 1);
    end
  endtask

  task automatic write_list(input bit list);
    logic [255:0] beat;

    beat      = '0;
    beat[7:0] = 8'h02;
    beat[8]   = list;
    send(beat, 1'b0);
    for (int i = 0; i < LIST_ENTRIES; i++)
      send({192'd0, list ? list_b[i] : list_a[i]}, i == LIST_ENTRIES - 1);
  endtask

  // ==========================================================================
  // Ring load and update
  // ==========================================================================

  int  update_edge;
  int  update_clk_edge;
  real update_time;
  real update_due;
  bit  update_in_reset;

  // Called 1 ns after a ring_clk edge. Bit 0 enters first, and the update
  // is sampled at the edge after the last shift.
  task automatic ring_load(input logic [127:0] value);
    for (int i = 0; i < 128; i++) begin
      ring_shift = 1'b1;
      ring_in    = value[i];
      @(posedge ring_clk);
      #1.0;
    end
    ring_shift = 1'b0;
    ring_in    = 1'b0;
    if (u_dut.u_ring_segment.segment !== value)
      fault($sformatf("segment %h after the shifts, expected %h", u_dut.u_ring_segment.segment, value));

    ring_update = 1'b1;
    update_due  = $realtime + 2.0 * RING_HALF - 1.0;
    @(posedge ring_clk);
    update_time     = $realtime;
    update_clk_edge = clk_edge;
    update_in_reset = (rst_n === 1'b0);
    #1.0;
    ring_update = 1'b0;
    update_edge = ring_edge;
  endtask

  // ==========================================================================
  // Power-up
  // ==========================================================================

  // Both resets, ring values crossed, rows and both lists written
  task automatic power_up(input logic [127:0] value);
    rst_n       = 1'b0;
    ring_rst_n  = 1'b0;
    wr_valid    = 1'b0;
    wr_data     = '0;
    wr_last     = 1'b0;
    res_ready   = 1'b1;
    ring_in     = 1'b0;
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;

    // rst_n ends after ring_rst_n
    repeat (6) @(posedge ring_clk);
    #1.0;
    ring_rst_n = 1'b1;
    repeat (2) @(posedge clk);
    #0.2;
    rst_n = 1'b1;

    fork
      begin
        wait (release_edge == 2);
        #0.2;
        write_rows();
        write_list(1'b0);
        write_list(1'b1);
      end
      begin
        repeat (3) @(posedge ring_clk);
        #1.0;
        ring_load(value);
      end
    join

    repeat (CROSS_CYCLES) @(posedge clk);
    #0.1;
    if (u_dut.u_ring_holding.holding !== value[79:0])
      fault($sformatf("holding register %s after power-up, expected %s",
                      ring_text(u_dut.u_ring_holding.holding), ring_text(value[79:0])));
  endtask

  // ==========================================================================
  // Case queued_start
  // ==========================================================================

  // Three starts, the third accepted behind a waiting one, then B crosses
  // while the first pass runs. Every pass uses A.
  task automatic queued_start();
    string       names [0:2];
    int          edges [0:2];
    logic [79:0] value_a;
    logic [79:0] value_b;

    names   = '{"X", "Y", "Z"};
    value_a = RING_A[79:0];
    value_b = RING_B[79:0];
    power_up(RING_A);
    repeat (20) @(posedge clk);
    #0.2;

    // Starts X, Y and Z back to back
    takes        = 0;
    result_beats = 0;
    passes_ended = 0;
    ready_high   = 0;
    send(start_beat(1'b0, 0, ENTRIES, PARTICLES), 1'b1);
    edges[0] = beat_edge;
    send(start_beat(1'b1, 0, ENTRIES, 16), 1'b1);
    edges[1] = beat_edge;
    send(start_beat(1'b0, 100, ENTRIES, 16), 1'b1);
    edges[2]    = beat_edge;
    ready_watch = 1'b1;

    // wr_ready pattern around the starts
    if (edges[1] != edges[0] + 1)
      fault($sformatf("Y accepted at edge k+%0d, expected k+1 (k = %0d)", edges[1] - edges[0], edges[0]));
    if (edges[2] != edges[0] + 3)
      fault($sformatf("Z accepted at edge k+%0d, expected k+3 with wr_ready low at k+2 (k = %0d)",
                      edges[2] - edges[0], edges[0]));

    // Values B shifted in and updated while X runs
    @(posedge ring_clk);
    #1.0;
    ring_load(RING_B);
    $display("ring_values_tb: B update sampled %0.3f us after Z", (update_time - (edges[2] - 0.5) * 2.0 * clk_half) / 1000.0);
    if (takes != 1 || passes_ended != 0)
      fault($sformatf("B update sampled after %0d pass starts and %0d pass ends, expected X running alone",
                      takes, passes_ended));

    wait_passes(3, "queued_start");
    ready_watch = 1'b0;

    // wr_ready low from k+4 to the start of Y
    if (ready_high != 0)
      fault($sformatf("wr_ready high at %0d edges while Z waits, first at edge k+%0d",
                      ready_high, ready_first_high - edges[0]));

    // Ring values of each pass
    if (takes != 3) begin
      fault($sformatf("%0d pass starts, expected 3", takes));
    end else begin
      $display("ring_values_tb: X, Y and Z start at edges k+%0d, k+%0d and k+%0d (k = %0d)",
               take_edge[0] - edges[0], take_edge[1] - edges[0], take_edge[2] - edges[0], edges[0]);
      if (take_holding[1] !== value_b)
        fault($sformatf("holding register %s when Y starts, expected B %s crossed during X",
                        ring_text(take_holding[1]), ring_text(value_b)));
      for (int i = 0; i < 3; i++) begin
        if (take_ring[i] !== value_a)
          fault($sformatf("pass %s takes ring values %s%s, expected A %s", names[i],
                          ring_text(take_ring[i]), take_ring[i] === value_b ? " (B)" : "",
                          ring_text(value_a)));
      end
    end
    if (result_beats != 3 * 3 * ENTRIES)
      fault($sformatf("%0d result beats, expected %0d", result_beats, 3 * 3 * ENTRIES));
  endtask

  // ==========================================================================
  // Case reset_updates
  // ==========================================================================

  // V1 and then V2 updated while rst_n is low, idle ring cycles apart. The
  // first pass after rst_n uses V2.
  task automatic reset_update_round(input int round, input int idle);
    logic [127:0] value_1;
    logic [127:0] value_2;
    int           first_update;
    int           low_edge;
    int           start_edge;
    string        name;

    name    = $sformatf("round %0d, N %0d", round, idle);
    value_1 = {48'd0, 8'h3a, 8'hec, 32'h4000_2000 + 32'(round), 32'h38d1_b717};
    value_2 = {48'd0, 8'h3a, 8'hec, 32'h4000_3000 + 32'(round), 32'h3851_b717};

    // rst_n low
    @(posedge clk);
    #0.2;
    rst_n    = 1'b0;
    low_edge = clk_edge;

    // V1, N idle ring cycles, V2
    @(posedge ring_clk);
    #1.0;
    ring_load(value_1);
    first_update = update_edge;
    if (!update_in_reset)
      fault($sformatf("%s: V1 update sampled with rst_n high", name));
    repeat (idle) @(posedge ring_clk);
    #1.0;
    ring_load(value_2);
    if (!update_in_reset)
      fault($sformatf("%s: V2 update sampled with rst_n high", name));
    if (update_edge - first_update != idle + 129 || update_edge - first_update < 139 ||
        update_edge - first_update > 159)
      fault($sformatf("%s: V2 update %0d ring cycles after V1, expected %0d", name,
                      update_edge - first_update, idle + 129));

    // rst_n high
    repeat (RELEASE_DELAY) @(posedge clk);
    #0.2;
    rst_n           = 1'b1;
    holding_expect  = value_2[79:0];
    holding_checked = 0;
    holding_wrong   = 0;
    holding_watch   = 1'b1;
    $display("ring_values_tb: %s, rst_n low for %0d clk cycles", name, clk_edge - low_edge);

    // Rows again, then one start
    wait (release_edge == 2);
    #0.2;
    write_rows();
    takes        = 0;
    result_beats = 0;
    passes_ended = 0;
    send(start_beat(1'b0, 0, ENTRIES, SHORT_FIELDS), 1'b1);
    start_edge    = beat_edge - release_clk_edge;
    holding_watch = 1'b0;
    if (start_edge <= HOLD_EDGE)
      fault($sformatf("%s: start accepted at edge %0d after rst_n, expected after edge %0d", name,
                      start_edge, HOLD_EDGE));
    wait_passes(1, name);

    // Holding register and the ring values of the pass
    if (holding_checked == 0)
      fault($sformatf("%s: holding register not checked", name));
    else if (holding_wrong != 0)
      fault($sformatf("%s: holding register %s at edge %0d after rst_n, expected V2 %s (%0d of %0d edges differ)",
                      name, ring_text(holding_first_value), holding_first_edge, ring_text(value_2[79:0]),
                      holding_wrong, holding_checked));
    if (takes != 1)
      fault($sformatf("%s: %0d pass starts, expected 1", name, takes));
    else if (take_ring[0] !== value_2[79:0])
      fault($sformatf("%s: pass takes ring values %s%s, expected V2 %s", name, ring_text(take_ring[0]),
                      take_ring[0] === value_1[79:0] ? " (V1)" : "", ring_text(value_2[79:0])));
    if (result_beats != 3 * ENTRIES)
      fault($sformatf("%s: %0d result beats, expected %0d", name, result_beats, 3 * ENTRIES));
  endtask

  task automatic reset_updates();
    int idle;
    int rounds [$];

    // +ring_idle=N runs one round, otherwise 10, 20, 30 and one drawn
    if ($value$plusargs("ring_idle=%d", idle)) begin
      if (idle < IDLE_LOW || idle > IDLE_HIGH)
        fault($sformatf("ring_idle %0d outside %0d to %0d", idle, IDLE_LOW, IDLE_HIGH));
      rounds.push_back(idle);
    end else begin
      rounds.push_back(10);
      rounds.push_back(20);
      rounds.push_back(30);
      rounds.push_back(IDLE_LOW + int'(random32() % (IDLE_HIGH - IDLE_LOW + 1)));
    end
    watchdog_ns = 20000.0 + 20000.0 * rounds.size();

    power_up(RING_A);
    foreach (rounds[i])
      reset_update_round(i, rounds[i]);
  endtask

  // ==========================================================================
  // Case reset_spacing
  // ==========================================================================

  // V1 updated while rst_n is low, then gap - 1 shifts and a second update
  // gap ring cycles after the first. While the request waits, an update
  // fewer than 8 cycles after the last one taken is ignored, and one 8
  // cycles after it is taken.
  task automatic reset_spacing_round(input int round, input int gap);
    logic [127:0] value_1;
    logic [127:0] shifted;
    logic [79:0]  expect_value;
    int           first_update;
    string        name;

    name    = $sformatf("round %0d, gap %0d", round, gap);
    value_1 = {48'd0, 8'h3a, 8'hec, 32'h4000_5000 + 32'(round), 32'h38d1_b717};
    shifted = value_1;

    // rst_n low
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;

    // V1, then the shifts and the second update
    @(posedge ring_clk);
    #1.0;
    ring_load(value_1);
    first_update = update_edge;
    for (int i = 0; i < gap - 1; i++) begin
      ring_shift = 1'b1;
      ring_in    = i[0];
      shifted    = {i[0], shifted[127:1]};
      @(posedge ring_clk);
      #1.0;
    end
    ring_shift  = 1'b0;
    ring_in     = 1'b0;
    ring_update = 1'b1;
    @(posedge ring_clk);
    #1.0;
    ring_update = 1'b0;
    if (ring_edge - first_update != gap || rst_n !== 1'b0)
      fault($sformatf("%s: second update %0d ring cycles after V1, rst_n %b", name,
                      ring_edge - first_update, rst_n));
    expect_value = (gap < 8) ? value_1[79:0] : shifted[79:0];

    // rst_n high
    repeat (RELEASE_DELAY) @(posedge clk);
    #0.2;
    rst_n           = 1'b1;
    holding_expect  = expect_value;
    holding_checked = 0;
    holding_wrong   = 0;
    holding_watch   = 1'b1;

    // One start
    wait (release_edge == HOLD_EDGE + 2);
    #0.2;
    takes        = 0;
    result_beats = 0;
    passes_ended = 0;
    send(start_beat(1'b0, 0, ENTRIES, SHORT_FIELDS), 1'b1);
    holding_watch = 1'b0;
    wait_passes(1, name);

    if (holding_checked == 0)
      fault($sformatf("%s: holding register not checked", name));
    else if (holding_wrong != 0)
      fault($sformatf("%s: holding register %s at edge %0d after rst_n, expected %s (%0d of %0d edges differ)",
                      name, ring_text(holding_first_value), holding_first_edge, ring_text(expect_value),
                      holding_wrong, holding_checked));
    if (takes != 1)
      fault($sformatf("%s: %0d pass starts, expected 1", name, takes));
    else if (take_ring[0] !== expect_value)
      fault($sformatf("%s: pass takes ring values %s, expected %s", name, ring_text(take_ring[0]),
                      ring_text(expect_value)));
  endtask

  task automatic reset_spacing();
    int gaps [3] = '{4, 7, 8};

    watchdog_ns = 20000.0 + 20000.0 * 3;
    power_up(RING_A);
    foreach (gaps[i])
      reset_spacing_round(i, gaps[i]);
  endtask

  // ==========================================================================
  // Case sync_order
  // ==========================================================================

  // The first crossing after a reset, with one clk-side synchronizer taking
  // each change one clk edge after the other (+late). After +reset=alone
  // (rst_n alone) and +reset=both (both resets, rst_n released after
  // ring_rst_n), values V0 have crossed before the reset. Then two sweeps:
  //   start:   V1 is updated after the reset, and a start command is
  //            accepted at clk edge d after the update's ring_clk edge, for
  //            d = 1 to 8;
  //   release: V1 is updated while rst_n is low, and rst_n is released so
  //            that the first edge out of reset is clk edge k after the
  //            update's edge, for k = 3 to 8. A start command is accepted at
  //            the next edge, the first that can accept one;
  //   pair:    V1 and then V2, 10 to 19 ring_clk cycles after V1's shifts,
  //            are updated while rst_n is low, and rst_n rises j clk cycles
  //            after V2's edge, for j = 0 to 3, so that the first edge out of
  //            reset is clk edge j + 3 after it. A start command is accepted
  //            at the next edge. V1 never crosses.
  // With +reset=power, one round of the start sweep runs right after
  // power-up, at d = +offset. Each pass and the holding register must have
  // zero or the round's last update (V1, or V2 in the pair sweep), never V0,
  // power-up contents or the pair sweep's V1. The last update must be in
  // the holding register from clk edge 5 after its edge, and a start command
  // accepted at edge 6 or later must get it (interface, section 4.1). For an
  // update taken while rst_n is low, both hold from edge 4 after rst_n
  // (interface, section 6) on: the holding register from the second edge
  // out of reset, and a start command from the third.
  localparam int SYNC_FIELDS     = 24;
  localparam int SYNC_TAKE_LIMIT = 400;
  localparam int SYNC_NEW_EDGE   = 6;

  string       sync_reset;
  logic [79:0] sync_old;
  logic [79:0] sync_new;
  bit          sync_watch;
  int          sync_holding_faults;
  int          sync_copy_edge;
  int          sync_need_edge;
  string       sync_new_name;
  logic [79:0] sync_dropped;
  int          sync_first_new_edge;
  string       sync_round;
  string       sync_old_name;

  // Holding register during a round. sync_copy_edge is the first edge after
  // the update's edge from which the holding register must be V1.
  always @(posedge clk) begin
    logic [79:0] holding;

    #0.1;
    holding = u_dut.u_ring_holding.holding;
    if (sync_watch) begin
      if (holding === sync_new && sync_first_new_edge < 0)
        sync_first_new_edge = clk_edge - update_clk_edge;
      if (holding !== '0 && holding !== sync_new) begin
        sync_holding_faults++;
        if (sync_holding_faults <= 3)
          fault($sformatf("%s: holding register %s at clk edge %0d after the update%s, expected zero or %s",
                          sync_round, ring_text(holding), clk_edge - update_clk_edge,
                          holding === sync_old ? sync_old_name :
                          (holding === sync_dropped ? " (V1, taken before V2)" : ""), sync_new_name));
      end else if (update_clk_edge > 0 && clk_edge - update_clk_edge >= sync_copy_edge &&
                   holding !== sync_new) begin
        sync_holding_faults++;
        if (sync_holding_faults <= 3)
          fault($sformatf("%s: holding register %s at clk edge %0d after the update, expected %s from edge %0d",
                          sync_round, ring_text(holding), clk_edge - update_clk_edge, sync_new_name,
                          sync_copy_edge));
      end
    end
  end

  // Starts a round's watch of the holding register
  task automatic sync_watch_start(input string name, input logic [127:0] value);
    sync_round          = name;
    sync_new            = value[79:0];
    update_clk_edge     = 0;
    sync_copy_edge      = SYNC_NEW_EDGE - 1;
    sync_need_edge      = SYNC_NEW_EDGE;
    sync_new_name       = "V1";
    sync_dropped        = 'x;
    sync_first_new_edge = -1;
    sync_holding_faults = 0;
    sync_watch          = 1'b1;
  endtask

  // Resets of a round, 16 ring_clk cycles after the last update, so that
  // its handshake has ended: rst_n alone for 8 clk cycles, or both, with
  // rst_n released 2 clk edges after ring_rst_n. rst_n stays low if
  // keep_low.
  task automatic sync_reset_apply(input bit keep_low);
    repeat (16) @(posedge ring_clk);
    if (u_dut.u_ring_segment.request !== 1'b0 || acknowledge_up !== 1'b0)
      fault($sformatf("%s: handshake not ended before the reset", sync_round));
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    if (sync_reset == "both") begin
      @(posedge ring_clk);
      #1.0;
      ring_rst_n = 1'b0;
      repeat (6) @(posedge ring_clk);
      #1.0;
      ring_rst_n = 1'b1;
      repeat (2) @(posedge clk);
      #0.2;
    end else begin
      repeat (8) @(posedge clk);
      #0.2;
    end
    if (!keep_low)
      rst_n = 1'b1;
  endtask

  // Start command offered so that it is accepted at clk edge d after the
  // update's ring_clk edge, which is update_due
  task automatic sync_start_at(input int d);
    int after;
    after = 0;
    wait (ring_update === 1'b1);
    forever begin
      @(posedge clk);
      if ($realtime > update_due)
        after++;
      if ((d == 1 && $realtime < update_due && $realtime + 2.0 * clk_half > update_due) ||
          (d > 1 && after == d - 1))
        break;
    end
    #0.2;
    takes = 0;
    send(start_beat(1'b0, 0, ENTRIES, SYNC_FIELDS), 1'b1);
  endtask

  // The pass of the round's start command: zero or the round's last
  // update, and that update if the command was accepted at edge
  // sync_need_edge or later
  task automatic sync_check_pass(input int accepted);
    int waited;
    waited = 0;
    while (takes == 0 && waited < SYNC_TAKE_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    #0.2;
    if (takes == 0) begin
      fault($sformatf("%s: no pass started in %0d cycles", sync_round, SYNC_TAKE_LIMIT));
    end else begin
      $display("ring_values_tb: %s: start accepted at clk edge %0d after the update, pass takes %s, holding %s from edge %0d",
               sync_round, accepted, take_ring[0] === sync_new ? sync_new_name :
               (take_ring[0] === '0 ? "zero" : "other"), sync_new_name, sync_first_new_edge);
      if (take_ring[0] !== '0 && take_ring[0] !== sync_new)
        fault($sformatf("%s: pass takes ring values %s%s, expected zero or %s %s", sync_round,
                        ring_text(take_ring[0]), take_ring[0] === sync_old ? sync_old_name :
                        (take_ring[0] === sync_dropped ? " (V1, taken before V2)" : ""),
                        sync_new_name, ring_text(sync_new)));
      else if (accepted >= sync_need_edge && take_ring[0] !== sync_new)
        fault($sformatf("%s: start accepted at clk edge %0d after the update takes %s, expected %s %s",
                        sync_round, accepted, ring_text(take_ring[0]), sync_new_name, ring_text(sync_new)));
    end
  endtask

  // Start sweep: V1 updated after the reset, start at edge d
  task automatic sync_start_round(input int d, input logic [127:0] value);
    int accepted;

    sync_reset_apply(1'b0);
    wait (release_edge == 2);
    sync_watch_start($sformatf("%s reset, start at d = %0d", sync_reset, d), value);
    repeat (3) @(posedge ring_clk);
    #1.0;
    fork
      ring_load(value);
      sync_start_at(d);
    join
    accepted = beat_edge - update_clk_edge;
    if (update_in_reset)
      fault($sformatf("%s: update sampled with rst_n low", sync_round));
    if (accepted != d)
      fault($sformatf("%s: start accepted at clk edge %0d after the update, expected %0d", sync_round, accepted, d));
    sync_check_pass(accepted);
    repeat (10) @(posedge clk);
    sync_watch = 1'b0;
  endtask

  // Raises rst_n j clk cycles after the edge of the update under way: after
  // the j-th clk edge after it, or just after it for j = 0. rst_n is then
  // first sampled high at clk edge j + 1 after the update's edge, and the
  // first edge out of reset is edge j + 3 (interface, section 6).
  task automatic sync_rise_after(input int j);
    int after;
    after = 0;
    wait (ring_update === 1'b1);
    forever begin
      @(posedge clk);
      if ($realtime > update_due)
        after++;
      if (after == j)
        break;
    end
    #0.2;
    if (j == 0 && $realtime < update_due)
      #(update_due - $realtime + 0.05);
    rst_n = 1'b1;
  endtask

  // First edge out of reset and the start command at the next edge
  task automatic sync_start_after_reset(input int out_expected);
    int accepted;
    int out_edge;

    wait (release_edge == 2);
    out_edge = clk_edge - update_clk_edge;
    if (out_edge != out_expected)
      fault($sformatf("%s: first edge out of reset at clk edge %0d after the update, expected %0d",
                      sync_round, out_edge, out_expected));
    #0.2;
    takes = 0;
    send(start_beat(1'b0, 0, ENTRIES, SYNC_FIELDS), 1'b1);
    accepted = beat_edge - update_clk_edge;
    if (accepted != out_edge + 1)
      fault($sformatf("%s: start accepted at clk edge %0d after the update, expected %0d", sync_round,
                      accepted, out_edge + 1));
    sync_check_pass(accepted);
    repeat (10) @(posedge clk);
    sync_watch = 1'b0;
  endtask

  // Release sweep: V1 updated while rst_n is low, first edge out of reset
  // at edge k after the update's edge
  task automatic sync_release_round(input int k, input logic [127:0] value);
    sync_reset_apply(1'b1);
    sync_watch_start($sformatf("%s reset, first edge out of reset at k = %0d", sync_reset, k), value);
    sync_copy_edge = (k + 1 > SYNC_NEW_EDGE - 1) ? k + 1 : SYNC_NEW_EDGE - 1;
    sync_need_edge = (k + 2 > SYNC_NEW_EDGE) ? k + 2 : SYNC_NEW_EDGE;
    repeat (3) @(posedge ring_clk);
    #1.0;
    fork
      ring_load(value);
      sync_rise_after(k - 3);
    join
    if (!update_in_reset)
      fault($sformatf("%s: update sampled with rst_n high", sync_round));
    sync_start_after_reset(k);
  endtask

  // Pair sweep: V1 and V2 updated while rst_n is low, rst_n raised j clk
  // cycles after V2's edge
  task automatic sync_pair_round(input int j, input logic [127:0] first, input logic [127:0] second);
    sync_reset_apply(1'b1);
    repeat (3) @(posedge ring_clk);
    #1.0;
    ring_load(first);
    if (!update_in_reset)
      fault($sformatf("%s reset, pair at j = %0d: V1 sampled with rst_n high", sync_reset, j));
    sync_watch_start($sformatf("%s reset, pair, rst_n %0d clk cycles after V2", sync_reset, j), second);
    sync_new_name  = "V2";
    sync_dropped   = first[79:0];
    sync_copy_edge = (j + 4 > SYNC_NEW_EDGE - 1) ? j + 4 : SYNC_NEW_EDGE - 1;
    sync_need_edge = (j + 5 > SYNC_NEW_EDGE) ? j + 5 : SYNC_NEW_EDGE;
    repeat (10 + 3 * j) @(posedge ring_clk);
    #1.0;
    fork
      ring_load(second);
      sync_rise_after(j);
    join
    if (!update_in_reset)
      fault($sformatf("%s: V2 sampled with rst_n high", sync_round));
    sync_start_after_reset(j + 3);
  endtask

  function automatic logic [127:0] sync_value(input int round);
    return {48'd0, 8'h3a, 8'hec, 32'h4000_7000 + 32'(round), 32'h38d1_b717 ^ 32'(round << 4)};
  endfunction

  task automatic sync_order();
    int round;
    int offset;

    if (!$value$plusargs("late=%s", late_sync))
      late_sync = "none";
    if (!$value$plusargs("reset=%s", sync_reset))
      sync_reset = "alone";
    if (late_sync != "none" && late_sync != "request" && late_sync != "latest")
      fault({"unknown late synchronizer ", late_sync});
    if (sync_reset != "alone" && sync_reset != "both" && sync_reset != "power")
      fault({"unknown reset ", sync_reset});
    $display("ring_values_tb: sync_order, late synchronizer %s, reset %s", late_sync, sync_reset);
    late_changes  = 0;
    round         = 0;
    sync_old_name = (sync_reset == "power") ? " (power-up contents of shadow a)" : " (V0, from before the reset)";

    if (sync_reset == "power") begin
      // Power-up: both resets from the start state, rows and lists written,
      // then V1 at the first update
      if (!$value$plusargs("offset=%d", offset))
        offset = 4;
      watchdog_ns = 20000.0;
      sync_old    = u_dut.u_ring_segment.shadow_a;
      rst_n       = 1'b0;
      ring_rst_n  = 1'b0;
      wr_valid    = 1'b0;
      wr_data     = '0;
      wr_last     = 1'b0;
      res_ready   = 1'b1;
      ring_in     = 1'b0;
      ring_shift  = 1'b0;
      ring_update = 1'b0;
      scan_en     = 1'b0;
      scan_in     = '0;
      repeat (6) @(posedge ring_clk);
      #1.0;
      ring_rst_n = 1'b1;
      repeat (2) @(posedge clk);
      #0.2;
      rst_n = 1'b1;
      wait (release_edge == 2);
      #0.2;
      write_rows();
      write_list(1'b0);
      sync_watch_start($sformatf("power-up, start at d = %0d", offset), sync_value(0));
      @(posedge ring_clk);
      #1.0;
      fork
        ring_load(sync_value(0));
        sync_start_at(offset);
      join
      if (beat_edge - update_clk_edge != offset)
        fault($sformatf("%s: start accepted at clk edge %0d after the update, expected %0d", sync_round,
                        beat_edge - update_clk_edge, offset));
      sync_check_pass(beat_edge - update_clk_edge);
      repeat (10) @(posedge clk);
      sync_watch = 1'b0;
    end else begin
      watchdog_ns = 20000.0 + 4000.0 * 14 + 8000.0 * 4;
      power_up(RING_A);
      sync_old = RING_A[79:0];
      for (int d = 1; d <= 8; d++) begin
        round++;
        sync_start_round(d, sync_value(round));
        sync_old = sync_new;
      end
      for (int k = 3; k <= 8; k++) begin
        round++;
        sync_release_round(k, sync_value(round));
        sync_old = sync_new;
      end
      for (int j = 0; j <= 3; j++) begin
        round += 2;
        sync_pair_round(j, sync_value(round - 1), sync_value(round));
        sync_old = sync_new;
      end
    end

    if (late_sync != "none" && late_changes == 0)
      fault({"the late synchronizer ", late_sync, " took no change"});
    $display("ring_values_tb: %0d changes taken one edge late", late_changes);
  endtask

  // ==========================================================================
  // Case reset_window
  // ==========================================================================

  // An update after rst_n while the handshake of one taken during the reset
  // ends. In each round V0 crosses, V1 is updated while rst_n is low, V2 is
  // shifted in and rst_n rises. V2 is then updated at ring_clk edge k after
  // rst_n, for k = 1 to WINDOW_EDGES, and in rounds (a), (b) and (c) at
  // edges found from the handshake. V2 comes 128 or more ring_clk cycles
  // after V1, so it must be taken and cross (interface, sections 4 and 4.1).
  localparam int WINDOW_EDGES  = 20;
  localparam int WINDOW_IDLE   = 40;
  localparam int WINDOW_FIELDS = 24;
  localparam int WINDOW_WAIT   = 12;

  // Handshake states that an update can meet
  localparam int STATE_WAITING = 0;
  localparam int STATE_SEEN    = 1;
  localparam int STATE_ENDING  = 2;
  localparam int STATE_IDLE    = 3;

  bit          window_watch;
  logic [79:0] window_values [0:3];
  string       window_names  [0:3];
  int          window_shown;
  int          window_first_edge;
  int          window_last_edge;
  int          window_last_shown;
  int          window_faults;
  int          window_faults_before;
  string       window_round;
  int          window_rise_edge;
  int          window_state_met;
  bit          window_states_hit [0:3];

  function automatic string state_text(input int state);
    case (state)
      STATE_WAITING: return "request up, acknowledge not seen";
      STATE_SEEN:    return "request up, acknowledge seen (a)";
      STATE_ENDING:  return "request down, acknowledge seen (b)";
      default:       return "request down, acknowledge not seen";
    endcase
  endfunction

  // State that the next ring_clk edge meets
  function automatic int window_state();
    if (u_dut.u_ring_segment.request === 1'b1)
      return (acknowledge_seen === 1'b1) ? STATE_SEEN : STATE_WAITING;
    return (acknowledge_seen === 1'b1) ? STATE_ENDING : STATE_IDLE;
  endfunction

  // Holding register since rst_n last fell. It may show, in this order, the
  // value from before the reset, zero, the first update and the last, and
  // may skip any of them, but never shows one again after a later one, nor
  // any other value. The check after clk edge n is of the value that a start
  // accepted at edge n + 1 takes. From the value that edge 4 after rst_n
  // takes, and 6 clk edges after an update's edge, that update or a later
  // one must show.
  always @(posedge clk) begin
    logic [79:0] holding;
    int          shown;
    string       wrong;

    #0.1;
    holding = u_dut.u_ring_holding.holding;
    if (window_watch) begin
      shown = -1;
      for (int i = 3; i >= 0; i--)
        if (holding === window_values[i])
          shown = i;

      wrong = "";
      if (shown < 0)
        wrong = "a mix or a value it never had";
      else if (shown < window_shown)
        wrong = {window_names[shown], " after ", window_names[window_shown]};
      else if (release_edge >= 3 && window_last_edge > 0 && clk_edge - window_last_edge >= 5 && shown < 3)
        wrong = {window_names[shown], ", expected ", window_names[3]};
      else if (release_edge >= 3 && window_first_edge > 0 && clk_edge - window_first_edge >= 5 && shown < 2)
        wrong = {window_names[shown], ", expected ", window_names[2], " or ", window_names[3]};

      if (shown > window_shown) begin
        window_shown = shown;
        if (shown == 3)
          window_last_shown = clk_edge;
      end
      if (wrong != "") begin
        window_faults++;
        if (window_faults <= 3)
          fault($sformatf("%s: holding register %s %s: %s", window_round, ring_text(holding),
                          release_edge < 0 ? "while rst_n is low" :
                          $sformatf("after clk edge %0d after rst_n", release_edge), wrong));
      end
    end
  end

  task automatic window_watch_start(input logic [79:0] old, input string old_name, input logic [79:0] first,
                                    input string first_name, input logic [79:0] last);
    window_values[0]  = old;
    window_names[0]   = old_name;
    window_values[1]  = '0;
    window_names[1]   = "zero";
    window_values[2]  = first;
    window_names[2]   = first_name;
    window_values[3]  = last;
    window_names[3]   = "V2";
    window_shown      = 0;
    window_first_edge = 0;
    window_last_edge  = 0;
    window_last_shown = -1;
    window_watch      = 1'b1;
  endtask

  // V0 crosses, rst_n falls 16 ring_clk cycles after its update, V1 is
  // updated and V2 shifted in, and rst_n rises delay clk cycles after the
  // last shift
  task automatic window_prepare(input logic [127:0] zeroth, input logic [127:0] first,
                                input logic [127:0] last, input int delay);
    window_faults        = 0;
    window_faults_before = faults;

    // V0
    @(posedge ring_clk);
    #1.0;
    ring_load(zeroth);
    repeat (16) @(posedge ring_clk);
    #1.0;
    if (u_dut.u_ring_holding.holding !== zeroth[79:0] || u_dut.u_ring_segment.request !== 1'b0 ||
        acknowledge_seen !== 1'b0)
      fault($sformatf("%s: V0 not crossed, or its handshake not ended, 16 ring_clk cycles after its update",
                      window_round));

    // rst_n low, V1, V2 shifted in
    @(posedge clk);
    #0.2;
    rst_n = 1'b0;
    window_watch_start(zeroth[79:0], "V0", first[79:0], "V1", last[79:0]);
    @(posedge ring_clk);
    #1.0;
    ring_load(first);
    window_first_edge = update_clk_edge;
    if (!update_in_reset || u_dut.u_ring_segment.request !== 1'b1)
      fault($sformatf("%s: V1 sampled with rst_n high, or its request not up", window_round));
    for (int i = 0; i < 128; i++) begin
      ring_shift = 1'b1;
      ring_in    = last[i];
      @(posedge ring_clk);
      #1.0;
    end
    ring_shift = 1'b0;
    ring_in    = 1'b0;

    // rst_n high
    repeat (delay) @(posedge clk);
    #0.2;
    rst_n            = 1'b1;
    window_rise_edge = ring_edge;
  endtask

  // V2 updated at the next ring_clk edge, returning 1 ns after it
  task automatic window_update();
    logic latest_before;

    window_state_met = window_state();
    latest_before    = u_dut.u_ring_segment.latest;
    update_due       = ring_edge_time + 2.0 * RING_HALF;
    ring_update      = 1'b1;
    @(posedge ring_clk);
    update_time      = $realtime;
    update_clk_edge  = clk_edge;
    update_in_reset  = (rst_n === 1'b0);
    window_last_edge = clk_edge;
    #1.0;
    ring_update = 1'b0;
    update_edge = ring_edge;
    if (u_dut.u_ring_segment.latest === latest_before)
      fault($sformatf("%s: V2 not taken, the update met %s", window_round, state_text(window_state_met)));
  endtask

  task automatic window_send_start();
    takes        = 0;
    result_beats = 0;
    passes_ended = 0;
    send(start_beat(1'b0, 0, ENTRIES, WINDOW_FIELDS), 1'b1);
  endtask

  // The pass and the holding register have V2
  task automatic window_check_pass();
    wait_passes(1, window_round);
    if (takes != 1) begin
      fault($sformatf("%s: %0d pass starts, expected 1", window_round, takes));
    end else begin
      if (take_ring[0] !== window_values[3])
        fault($sformatf("%s: pass takes ring values %s%s, expected V2 %s", window_round, ring_text(take_ring[0]),
                        take_ring[0] === window_values[2] ? {" (", window_names[2], ")"} : "",
                        ring_text(window_values[3])));
      if (take_holding[0] !== window_values[3])
        fault($sformatf("%s: holding register %s when the pass starts, expected V2", window_round,
                        ring_text(take_holding[0])));
    end
    if (result_beats != 3 * ENTRIES)
      fault($sformatf("%s: %0d result beats, expected %0d", window_round, result_beats, 3 * ENTRIES));
    #0.2;
    if (u_dut.u_ring_holding.holding !== window_values[3])
      fault($sformatf("%s: holding register %s after the pass, expected V2", window_round,
                      ring_text(u_dut.u_ring_holding.holding)));
    window_watch = 1'b0;
    $display("ring_values_tb: %s: the update met %s, V2 in the holding register from clk edge %0d after it, pass takes %s, %0d faults",
             window_round, state_text(window_state_met),
             window_last_shown < 0 ? -1 : window_last_shown - window_last_edge,
             take_ring[0] === window_values[3] ? "V2" : "other values", faults - window_faults_before);
  endtask

  // Sweep: V2 at ring_clk edge k after rst_n, then a start 40 idle ring_clk
  // cycles later
  task automatic window_sweep_round(input int round, input int k, input int delay);
    window_round = $sformatf("reset_window, V2 at edge %0d, rst_n %0d clk cycles after the shifts", k, delay);
    window_prepare(sync_value(3 * round), sync_value(3 * round + 1), sync_value(3 * round + 2), delay);
    if (k > 1) begin
      repeat (k - 1) @(posedge ring_clk);
      #1.0;
    end
    window_update();
    if (update_edge - window_rise_edge != k)
      fault($sformatf("%s: update at ring_clk edge %0d after rst_n", window_round, update_edge - window_rise_edge));
    window_states_hit[window_state_met] = 1'b1;

    repeat (WINDOW_IDLE) @(posedge ring_clk);
    #1.0;
    @(posedge clk);
    #0.2;
    window_send_start();
    window_check_pass();
  endtask

  // (a) A request falls only at an edge that samples a synchronized
  // acknowledge high, so the edge after the one where it rises meets the
  // request up and the acknowledge seen.
  // (b) The edge after the request falls samples the acknowledge that the
  // first stage took one edge before the fall, while the clk side still
  // held it, so it meets the request down and the acknowledge seen.
  // A start accepted at clk edge 6 after V2's edge must take V2.
  task automatic window_state_round(input int round, input int state, input int delay);
    int waited;

    window_round = $sformatf("reset_window, V2 meeting %s", state_text(state));
    window_prepare(sync_value(3 * round), sync_value(3 * round + 1), sync_value(3 * round + 2), delay);
    waited = 0;
    do begin
      @(posedge ring_clk);
      #1.0;
      waited++;
    end while (waited < WINDOW_WAIT &&
               (state == STATE_SEEN ? acknowledge_seen !== 1'b1 :
                                      u_dut.u_ring_segment.request !== 1'b0));
    if (waited >= WINDOW_WAIT)
      fault($sformatf("%s: handshake of V1 not under way %0d ring_clk edges after rst_n", window_round, waited));

    takes        = 0;
    result_beats = 0;
    passes_ended = 0;
    fork
      window_update();
      sync_start_at(6);
    join
    if (window_state_met != state)
      fault($sformatf("%s: the update met %s", window_round, state_text(window_state_met)));
    if (beat_edge - update_clk_edge != 6)
      fault($sformatf("%s: start accepted at clk edge %0d after the update, expected 6", window_round,
                      beat_edge - update_clk_edge));
    window_check_pass();
  endtask

  // (c) The clk side copies V1 at edge 3 after rst_n and raises its
  // acknowledge. After the ring_clk edge whose first stage takes it, rst_n
  // falls again so that its first low sample is the last clk edge before
  // the next ring_clk edge, where V2 is updated. That edge meets the
  // request up and passes V1's acknowledge to its synchronized copy while
  // the clk side is in reset. That acknowledge is of V1's shadow, so it
  // does not end V2's request. rst_n is low for 8 clk cycles or, with hold, until hold ring_clk
  // edges after the update, past the edge where that acknowledge would end
  // the request. A start accepted at edge 4 after rst_n must take V2.
  task automatic window_reset_round(input int round, input int delay, input int hold);
    int waited;

    window_round = $sformatf("reset_window (c), V2 during a second rst_n %s as V1's acknowledge crosses",
                             hold == 0 ? "of 8 clk cycles" : $sformatf("to %0d ring_clk edges after it", hold));
    window_prepare(sync_value(3 * round), sync_value(3 * round + 1), sync_value(3 * round + 2), delay);
    waited = 0;
    do begin
      @(posedge ring_clk);
      #1.0;
      waited++;
    end while (waited < WINDOW_WAIT && u_dut.u_ring_segment.u_acknowledge_a_sync.first_stage !== 1'b1 && u_dut.u_ring_segment.u_acknowledge_b_sync.first_stage !== 1'b1);
    if (waited >= WINDOW_WAIT)
      fault($sformatf("%s: acknowledge of V1 not taken in %0d ring_clk edges after rst_n", window_round, waited));

    fork
      begin
        window_update();
        if (!update_in_reset || acknowledge_seen !== 1'b1)
          fault($sformatf("%s: V2 sampled with rst_n %b, acknowledge_synced %b after it", window_round,
                          rst_n, acknowledge_seen));
      end
      begin
        do begin
          @(posedge clk);
        end while ($realtime + 4.0 * clk_half < update_due);
        #0.2;
        if (u_dut.u_ring_segment.request !== 1'b1 || acknowledge_up !== 1'b1 ||
            acknowledge_seen !== 1'b0)
          fault($sformatf("%s: request %b, acknowledge %b, acknowledge_synced %b as rst_n falls, expected 1, 1, 0",
                          window_round, u_dut.u_ring_segment.request, acknowledge_up,
                          acknowledge_seen));
        rst_n = 1'b0;
        window_watch_start(window_values[2], "V1", window_values[2], "V1", window_values[3]);
        if (hold == 0) begin
          repeat (8) @(posedge clk);
        end else begin
          repeat (hold + 1) @(posedge ring_clk);
          @(posedge clk);
        end
        #0.2;
        rst_n = 1'b1;
      end
    join

    wait (release_edge == 3);
    #0.2;
    window_send_start();
    if (beat_edge - release_clk_edge != 4 || beat_edge - update_clk_edge < 6)
      fault($sformatf("%s: start accepted at clk edge %0d after rst_n and %0d after the update, expected 4 and 6 or more",
                      window_round, beat_edge - release_clk_edge, beat_edge - update_clk_edge));
    window_check_pass();
  endtask

  task automatic reset_window();
    int round;

    if (!$value$plusargs("late=%s", late_sync))
      late_sync = "none";
    if (late_sync != "none" && late_sync != "request" && late_sync != "latest" && late_sync != "acknowledge_a" &&
        late_sync != "acknowledge_b" && late_sync != "all")
      fault({"unknown late synchronizer ", late_sync});
    $display("ring_values_tb: reset_window, late synchronizer %s, clk half period %0.4f ns", late_sync, clk_half);
    watchdog_ns = 40000.0 + (WINDOW_EDGES + 4) * (12000.0 + 1000.0 * clk_half / CLK_HALF);
    late_changes = 0;
    power_up(RING_A);

    // Sweep
    for (int k = 1; k <= WINDOW_EDGES; k++)
      window_sweep_round(k, k, 4 + (7 * k) % 20);
    for (int i = 0; i < 4; i++)
      if (!window_states_hit[i])
        fault({"reset_window: no update of the sweep met ", state_text(i)});

    // States (a), (b) and (c)
    round = WINDOW_EDGES + 1;
    window_state_round(round, STATE_SEEN, 4 + (7 * round) % 20);
    round++;
    window_state_round(round, STATE_ENDING, 4 + (7 * round) % 20);
    round++;
    window_reset_round(round, 4 + (7 * round) % 20, 0);
    round++;
    window_reset_round(round, 4 + (7 * round) % 20, 2);

    // Every late synchronizer delayed a change
    if ((late_on("request") && request_late_changes == 0) || (late_on("latest") && latest_late_changes == 0) ||
        (late_on("acknowledge_a") && acknowledge_a_late_changes == 0) ||
        (late_on("acknowledge_b") && acknowledge_b_late_changes == 0))
      fault($sformatf("a late synchronizer took no change (request %0d, latest %0d, acknowledge_a %0d, acknowledge_b %0d)",
                      request_late_changes, latest_late_changes, acknowledge_a_late_changes,
                      acknowledge_b_late_changes));
    $display("ring_values_tb: %0d changes taken one edge late", late_changes);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    faults           = 0;
    finished         = 1'b0;
    watchdog_ns      = 0.0;
    clk_edge         = 0;
    release_edge     = -1;
    release_clk_edge = 0;
    ring_edge        = 0;
    accepted_edge    = -1;
    takes            = 0;
    result_beats     = 0;
    passes_ended     = 0;
    ready_watch      = 1'b0;
    holding_watch    = 1'b0;
    sync_watch       = 1'b0;
    window_watch     = 1'b0;
    late_sync        = "none";
    if (!$value$plusargs("test=%s", test))
      test = "queued_start";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_path))
      case_path = "tests/cases/workload";
    if ($value$plusargs("clk_half=%f", clk_half_asked) && clk_half_asked <= 0.0)
      fault($sformatf("clk half period %0.4f ns", clk_half_asked));
    random_state = seed ^ 32'h9e37_79b9;
    if (random_state == 0)
      random_state = 1;
    load_data();

    if (test == "queued_start") begin
      watchdog_ns = 60000.0;
      queued_start();
    end else if (test == "reset_updates") begin
      reset_updates();
    end else if (test == "reset_spacing") begin
      reset_spacing();
    end else if (test == "reset_window") begin
      reset_window();
    end else if (test == "sync_order") begin
      sync_order();
    end else begin
      fault({"unknown test ", test});
    end
    finish_case();
  end

endmodule
