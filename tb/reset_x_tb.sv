// ============================================================================
// reset_x_tb.sv   Resets at minimum length from an unknown state
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int    TILES        = 12;
  localparam int    CHAINS       = TILES * 4 + 8;
  localparam real   CLK_HALF     = 0.4705;
  localparam real   RING_HALF    = 10.0;
  localparam int    RESET_CLK    = 8;
  localparam int    RESET_RING   = 4;
  localparam int    IDLE_CYCLES  = 600;
  localparam int    RESULT_LIMIT = 20000;
  localparam int    CASE_ROWS    = 96;
  localparam int    CASE_FIRST   = 250;
  localparam int    CASE_ENTRIES = 7;
  localparam int    CASE_BEATS   = 3 * CASE_ENTRIES;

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

  string test;
  string reset_mode;
  int    clk_reset_cycles;
  int    ring_reset_cycles;
  bit    clk_reset;
  bit    ring_reset;
  int    faults;
  logic  checking;
  logic  ring_checking;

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

  // With rst_n alone, clk starts once the ring is ready, so that the clk
  // domain meets its reset in the state it was drawn in
  bit clk_running;

  initial begin
    clk = 1'b0;
    wait (clk_running);
    forever #(CLK_HALF) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever #(RING_HALF) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Fault reports
  // ==========================================================================

  task automatic fault(input string text);
    faults++;
    if (faults <= 10)
      $display("FAULT %t %s", $realtime, text);
  endtask

  // ==========================================================================
  // Start state
  // ==========================================================================

  // Edges since each reset input was last sampled low. Edge 0 is the first
  // that samples it high, as in the Ithaca-FPA interface, section 6.
  int clk_high_edges;
  int ring_high_edges;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      clk_high_edges = 0;
    else if (clk_high_edges < 1000000)
      clk_high_edges++;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n !== 1'b1)
      ring_high_edges = 0;
    else if (ring_high_edges < 1000000)
      ring_high_edges++;
  end

  logic [127:0] segment_start;
  logic [79:0]  shadow_start;
  logic         request_start;
  logic [79:0]  holding_start;
  bit           holding_kept;

  task automatic keep_ring_state();
    segment_start = u_dut.u_ring_segment.segment;
    shadow_start  = u_dut.u_ring_segment.shadow;
    request_start = u_dut.u_ring_segment.request;
  endtask

  // A run that asks for a drawn start state fails where it is unknown
  initial begin
    #0.05;
    keep_ring_state();
    if ($test$plusargs("random_start") &&
        $isunknown({segment_start, shadow_start, request_start, u_dut.u_ring_holding.holding}))
      fault("start state is unknown where it should be drawn");
  end

  // ==========================================================================
  // Control outputs and ports in reset
  // ==========================================================================

  // Outputs are judged from the second edge after each reset is first
  // sampled low, where the synchronized reset has acted, to the end of the
  // run. wr_ready and res_valid stay low up to edge 1 and wr_ready is high
  // after edge 2.
  always @(posedge clk) begin
    #0.1;
    if (checking) begin
      if ($isunknown({wr_ready, res_valid, res_last}))
        fault($sformatf("wr_ready=%b res_valid=%b res_last=%b", wr_ready, res_valid, res_last));
      if (clk_high_edges <= 2 && (wr_ready !== 1'b0 || res_valid !== 1'b0))
        fault($sformatf("in reset, edge %0d: wr_ready=%b res_valid=%b", clk_high_edges - 1, wr_ready, res_valid));
      if (clk_high_edges == 3 && wr_ready !== 1'b1)
        fault($sformatf("wr_ready=%b after edge 2", wr_ready));
    end
  end

  always @(posedge ring_clk) begin
    #0.1;
    if (ring_checking) begin
      if ($isunknown(ring_out))
        fault($sformatf("ring_out=%b", ring_out));
      if (ring_high_edges <= 2 && ring_out !== 1'b0)
        fault($sformatf("in ring reset, edge %0d: ring_out=%b", ring_high_edges - 1, ring_out));
    end
  end

  // ==========================================================================
  // Holding register
  // ==========================================================================

  // Until the bench's own update crosses, the holding register is zero after
  // rst_n. With rst_n alone it may take the shadow of an update that was
  // pending at the start. Without rst_n it keeps its value, since a ring
  // reset starts no copy.
  bit ring_update_sent;

  always @(posedge clk) begin
    logic [79:0] holding;

    #0.1;
    holding = u_dut.u_ring_holding.holding;
    if (!ring_update_sent) begin
      if (checking && clk_high_edges <= 2 && holding !== '0)
        fault($sformatf("holding register %h in reset", holding));
      else if (checking && holding !== '0 &&
               !(reset_mode != "both" && request_start === 1'b1 && holding === shadow_start))
        fault($sformatf("holding register %h after rst_n, shadow %h", holding, shadow_start));
      else if (holding_kept && holding !== holding_start &&
               !(request_start === 1'b1 && holding === shadow_start))
        fault($sformatf("holding register %h, was %h, shadow %h", holding, holding_start, shadow_start));
    end
  end

  // ==========================================================================
  // Test case
  // ==========================================================================

  logic [511:0] case_rows   [0:1023];
  logic [63:0]  case_list   [0:255];
  logic [127:0] case_ring   [0:2];
  logic [63:0]  case_start  [0:2];
  logic [127:0] case_expect [0:63];

  task automatic load_case();
    $readmemh("tests/cases/short/rows.hex", case_rows);
    $readmemh("tests/cases/short/list_a.hex", case_list);
    $readmemh("tests/cases/short/ring.hex", case_ring);
    $readmemh("tests/cases/short/start.hex", case_start);
    $readmemh("tests/cases/short/expect.hex", case_expect);
    if (case_start[0][7:0] !== 8'h03 || case_start[0][29:24] != 6'(CASE_ENTRIES) ||
        case_start[0][23:16] != 8'(CASE_FIRST) || case_start[0][42:32] != 11'(CASE_ROWS))
      fault($sformatf("short case pass 0 is not the expected start command: %h", case_start[0]));
  endtask

  // ==========================================================================
  // Result stream
  // ==========================================================================

  int results;
  bit start_sent;
  bit results_open;

  // A beat is counted from the edge after the first output check, since
  // the values at that edge are still those of the start state
  always @(posedge clk) begin
    if (results_open && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (!start_sent)
        fault($sformatf("result beat %h before any start command", res_data));
      else if (results >= CASE_BEATS)
        fault($sformatf("result beat %0d %h beyond the pass", results, res_data));
      else if (res_data !== case_expect[results] || res_last !== (results == CASE_BEATS - 1))
        fault($sformatf("result beat %0d %h last %b, expected %h last %b", results, res_data, res_last,
                        case_expect[results], results == CASE_BEATS - 1));
      results++;
    end
    results_open = checking;
  end

  // ==========================================================================
  // Memory contents
  // ==========================================================================

  logic [511:0] rows_kept    [0:1023];
  logic [63:0]  entries_kept [0:511];

  function automatic logic [511:0] particle_row(input int index);
    int address;
    address = index % 256;
    case (index / 256)
      0:       return {u_dut.u_mem_particle.g_bank[0].u_high.mem[address], u_dut.u_mem_particle.g_bank[0].u_low.mem[address]};
      1:       return {u_dut.u_mem_particle.g_bank[1].u_high.mem[address], u_dut.u_mem_particle.g_bank[1].u_low.mem[address]};
      2:       return {u_dut.u_mem_particle.g_bank[2].u_high.mem[address], u_dut.u_mem_particle.g_bank[2].u_low.mem[address]};
      default: return {u_dut.u_mem_particle.g_bank[3].u_high.mem[address], u_dut.u_mem_particle.g_bank[3].u_low.mem[address]};
    endcase
  endfunction

  function automatic logic [63:0] list_word(input int index);
    if (index < 256)
      return u_dut.u_mem_list.g_list[0].u_list.mem[index];
    return u_dut.u_mem_list.g_list[1].u_list.mem[index - 256];
  endfunction

  task automatic keep_memories();
    for (int i = 0; i < 1024; i++)
      rows_kept[i] = particle_row(i);
    for (int i = 0; i < 512; i++)
      entries_kept[i] = list_word(i);
  endtask

  // Rows and entries that the test writes are left out
  task automatic compare_memories();
    int changed;
    changed = 0;
    for (int i = CASE_ROWS; i < 1024; i++) begin
      if (particle_row(i) !== rows_kept[i]) begin
        changed++;
        if (changed <= 3)
          fault($sformatf("particle row %0d changed after rst_n", i));
      end
    end
    for (int i = 0; i < 512; i++) begin
      if (i < 256 && ((i - CASE_FIRST + 256) % 256) < CASE_ENTRIES)
        continue;
      if (list_word(i) !== entries_kept[i]) begin
        changed++;
        if (changed <= 3)
          fault($sformatf("list word %0d changed after rst_n", i));
      end
    end
  endtask

  // ==========================================================================
  // Write beats
  // ==========================================================================

  task automatic send(input logic [255:0] data, input logic last);
    int waited;

    wr_valid = 1'b1;
    wr_data  = data;
    wr_last  = last;
    waited   = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (wr_ready !== 1'b1 && waited < 100);
    if (wr_ready !== 1'b1)
      fault("write beat not taken in 100 cycles");
    #0.2;
    wr_valid = 1'b0;
    wr_data  = '0;
    wr_last  = 1'b0;
  endtask

  // Short write: two list entries, then one particle row
  task automatic short_write();
    logic [255:0] beat;

    beat        = '0;
    beat[7:0]   = 8'h02;
    beat[23:16] = 8'd5;
    send(beat, 1'b0);
    send(256'h0000_3f80_0000_0003, 1'b0);
    send(256'h0000_4000_0000_0007, 1'b1);

    beat        = '0;
    beat[7:0]   = 8'h01;
    beat[25:16] = 10'd7;
    send(beat, 1'b0);
    send({32'd0, 32'h3f80_0000, 64'd3, 64'd2, 64'd1}, 1'b0);
    send({2'b0, 62'd0, 96'd0, 32'd0, 32'd0, 32'h3f00_0000}, 1'b1);
  endtask

  // Rows and list A of the short case's first pass
  task automatic case_write();
    logic [255:0] beat;

    beat        = '0;
    beat[7:0]   = 8'h01;
    beat[25:16] = 10'd0;
    send(beat, 1'b0);
    for (int i = 0; i < CASE_ROWS; i++) begin
      send(case_rows[i][255:0], 1'b0);
      send(case_rows[i][511:256], i == CASE_ROWS - 1);
    end

    beat        = '0;
    beat[7:0]   = 8'h02;
    beat[23:16] = 8'(CASE_FIRST);
    send(beat, 1'b0);
    for (int i = 0; i < CASE_ENTRIES; i++)
      send({192'd0, case_list[(CASE_FIRST + i) % 256]}, i == CASE_ENTRIES - 1);
  endtask

  // ==========================================================================
  // Ring load and update
  // ==========================================================================

  bit ring_loaded;
  bit ring_busy;

  // The segment shifts out what it held, zero after a ring reset, while the
  // case's ring value enters. The update then crosses within six clk cycles.
  task automatic ring_load_case();
    logic [127:0] value;
    logic [127:0] held;

    value  = case_ring[0];
    held   = ring_reset ? '0 : segment_start;
    if (ring_out !== held[0])
      fault($sformatf("ring_out=%b before the load, expected %b", ring_out, held[0]));
    for (int i = 0; i < 128; i++) begin
      ring_shift = 1'b1;
      ring_in    = value[i];
      @(posedge ring_clk);
      #0.1;
      if (ring_out !== (i < 127 ? held[i + 1] : value[0]))
        fault($sformatf("ring_out=%b after shift %0d, expected %b", ring_out, i + 1,
                        i < 127 ? held[i + 1] : value[0]));
      #0.9;
    end
    ring_shift = 1'b0;
    ring_in    = 1'b0;
    if (u_dut.u_ring_segment.segment !== value)
      fault($sformatf("segment %h after the load, expected %h", u_dut.u_ring_segment.segment, value));
    if (u_dut.u_ring_segment.shadow !== shadow_start)
      fault($sformatf("shadow %h before the update, was %h", u_dut.u_ring_segment.shadow, shadow_start));

    ring_update      = 1'b1;
    ring_update_sent = 1'b1;
    @(posedge ring_clk);
    #1.0;
    ring_update = 1'b0;
    repeat (6) @(posedge clk);
    #0.1;
    if (u_dut.u_ring_holding.holding !== value[79:0])
      fault($sformatf("holding register %h six cycles after the update, expected %h",
                      u_dut.u_ring_holding.holding, value[79:0]));
    ring_loaded = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    faults           = 0;
    checking         = 1'b0;
    ring_checking    = 1'b0;
    results          = 0;
    start_sent       = 1'b0;
    results_open     = 1'b0;
    ring_loaded      = 1'b0;
    ring_update_sent = 1'b0;
    clk_high_edges   = 0;
    ring_high_edges  = 0;
    holding_kept     = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "idle";
    if (!$value$plusargs("reset=%s", reset_mode))
      reset_mode = "both";
    if (!$value$plusargs("clk_reset_cycles=%d", clk_reset_cycles))
      clk_reset_cycles = RESET_CLK;
    if (!$value$plusargs("ring_reset_cycles=%d", ring_reset_cycles))
      ring_reset_cycles = RESET_RING;
    clk_reset  = reset_mode != "ring";
    ring_reset = reset_mode != "clk";
    if (reset_mode != "both" && reset_mode != "clk" && reset_mode != "ring")
      fault({"unknown reset ", reset_mode});
    if (test != "idle" && test != "write" && test != "pass")
      fault({"unknown test ", test});
    if (clk_reset_cycles < 1 || ring_reset_cycles < 1)
      fault("reset lengths must be one cycle or more");
    if (test == "pass")
      load_case();

    // Idle inputs, the chosen resets low from the start
    clk_running = ring_reset;
    rst_n       = !clk_reset;
    ring_rst_n  = !ring_reset;
    wr_valid    = 1'b0;
    wr_data     = '0;
    wr_last     = 1'b0;
    res_ready   = 1'b1;
    ring_in     = 1'b0;
    ring_shift  = 1'b0;
    ring_update = 1'b0;
    scan_en     = 1'b0;
    scan_in     = '0;

    fork
      // rst_n and the clk-side traffic
      if (clk_reset) begin
        fork
          begin
            repeat (clk_reset_cycles) @(posedge clk);
            // With both resets, rst_n is released no earlier than ring_rst_n
            if (ring_reset)
              wait (ring_rst_n === 1'b1);
            #0.2;
            rst_n = 1'b1;
            if (test == "pass")
              keep_memories();
          end
          begin
            repeat (2) @(posedge clk);
            #0.3;
            checking = 1'b1;
          end
        join

        // First beat offered for edge 3
        wait (clk_high_edges == 3);
        #0.2;
        if (test == "write") begin
          short_write();
        end else if (test == "pass") begin
          case_write();
          wait (ring_loaded);
          @(posedge clk);
          #0.2;
          start_sent = 1'b1;
          send({192'd0, case_start[0]}, 1'b1);
          for (int i = 0; i < RESULT_LIMIT && results < CASE_BEATS; i++)
            @(posedge clk);
          if (results < CASE_BEATS)
            fault($sformatf("%0d of %0d result beats in %0d cycles", results, CASE_BEATS, RESULT_LIMIT));
        end
      end else begin
        // The clk domain runs from its start state. Its synchronizers have
        // flushed after three edges.
        repeat (3) @(posedge clk);
        #0.1;
        holding_start = u_dut.u_ring_holding.holding;
        holding_kept  = 1'b1;
      end

      // ring_rst_n, shift and update while they must be ignored, then the load
      begin
        if (ring_reset) begin
          fork
            begin
              repeat (ring_reset_cycles) @(posedge ring_clk);
              #1.0;
              ring_rst_n = 1'b1;
            end
            begin
              repeat (2) @(posedge ring_clk);
              #0.3;
              ring_checking = 1'b1;
              ring_in       = 1'b1;
              ring_shift    = 1'b1;
              ring_update   = 1'b1;
            end
          join
          wait (ring_high_edges == 2);
          #1.0;
          ring_in     = 1'b0;
          ring_shift  = 1'b0;
          ring_update = 1'b0;
          if (u_dut.u_ring_segment.request !== 1'b0)
            fault("update request raised during the ring reset");
        end else begin
          // A ring synchronizer that starts asserted clears the segment, so
          // an arbitrary value is shifted in once it has flushed
          repeat (2) @(posedge ring_clk);
          #1.0;
          for (int i = 0; i < 128; i++) begin
            ring_shift = 1'b1;
            ring_in    = 1'($urandom);
            @(posedge ring_clk);
            #1.0;
          end
          ring_shift = 1'b0;
          ring_in    = 1'b0;

          // clk starts about 6 ns before a ring edge, so that the edge
          // samples an update while rst_n is low and in force
          @(posedge ring_clk);
          #14.0;
          keep_ring_state();
          ring_busy   = u_dut.u_ring_segment.busy;
          clk_running = 1'b1;
          ring_update = 1'b1;
          @(posedge ring_clk);
          if (rst_n !== 1'b0 || !checking)
            fault("ring update not sampled while the clk domain is in reset");
          #1.0;
          ring_update = 1'b0;

          // A handshake left under way by the start state counts as a recent
          // update, which may hold this one off
          if (!ring_busy && u_dut.u_ring_segment.shadow !== segment_start[79:0])
            fault($sformatf("shadow %h after the update, expected %h", u_dut.u_ring_segment.shadow,
                            segment_start[79:0]));
          shadow_start  = u_dut.u_ring_segment.shadow;
          request_start = u_dut.u_ring_segment.request;
          @(posedge ring_clk);
          #1.0;
          if (u_dut.u_ring_holding.holding !== (request_start ? shadow_start : '0))
            fault($sformatf("holding register %h after rst_n, request %b, shadow %h",
                            u_dut.u_ring_holding.holding, request_start, shadow_start));
        end
        if (test == "pass")
          ring_load_case();
      end
    join

    repeat (IDLE_CYCLES) @(posedge clk);
    if (clk_reset && test == "pass")
      compare_memories();

    if (faults == 0) begin
      $display("RESET X PASS %s reset=%s", test, reset_mode);
    end else begin
      $error("RESET X FAIL %s reset=%s: %0d faults", test, reset_mode, faults);
    end
    $finish;
  end

endmodule
