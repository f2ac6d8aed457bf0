// ============================================================================
// ring_handshake_formal.sv   Property check of the ring handshake
// ============================================================================

// Every flop advances at each solver step. clk and ring_clk are high in the
// steps that hold a rising edge of that clock, and a step may hold both.
// Versions are tracked for one watched update, chosen freely by the
// solver, as a flag per register that holds it or a newer one.
module ring_handshake_formal (
  input logic step,
  input logic clk,
  input logic ring_clk,
  input logic rst_n,
  input logic ring_rst_n,
  input logic ring_in,
  input logic ring_shift,
  input logic ring_update,
  input logic watch
);

  // ==========================================================================
  // Design under check
  // ==========================================================================

  logic        rst;
  logic        ring_rst;
  logic        ring_out;
  logic [79:0] shadow_a;
  logic [79:0] shadow_b;
  logic        latest;
  logic        request;
  logic        acknowledge_a;
  logic        acknowledge_b;
  logic [79:0] holding;

  cell_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (rst)
  );

  cell_reset_sync u_ring_reset_sync (
    .clk        (ring_clk),
    .reset_n_in (ring_rst_n),
    .reset      (ring_rst)
  );

  ring_segment u_ring_segment (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .ring_in            (ring_in),
    .ring_shift         (ring_shift),
    .ring_update        (ring_update),
    .ring_out           (ring_out),
    .shadow_a           (shadow_a),
    .shadow_b           (shadow_b),
    .latest             (latest),
    .request            (request),
    .acknowledge_a      (acknowledge_a),
    .acknowledge_b      (acknowledge_b)
  );

  ring_holding u_ring_holding (
    .clk                (clk),
    .rst                (rst),
    .request            (request),
    .latest             (latest),
    .shadow_a           (shadow_a),
    .shadow_b           (shadow_b),
    .acknowledge_a      (acknowledge_a),
    .acknowledge_b      (acknowledge_b),
    .holding            (holding)
  );

  // Observed internal signals
  logic take;
  logic merge;
  logic copy;
  logic copy_from_b;

  assign take        = u_ring_segment.take_update;
  assign merge       = u_ring_segment.merge;
  assign copy        = u_ring_holding.copy && !rst;
  assign copy_from_b = u_ring_holding.latest_synced;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic [2:0] clk_edges_between = 3'd0;

  always_ff @(posedge step) begin
    if (ring_clk)
      clk_edges_between <= 3'd0;
    else if (clk && (clk_edges_between < 3'd5))
      clk_edges_between <= clk_edges_between + 3'd1;
  end

  // clk at 3.9 ns or less puts 5 of its edges or more strictly between
  // two ring_clk edges (20 ns). A clk edge at the same step as a ring_clk
  // edge counts as coincident, not between.
  always_comb begin
    assume (step);
    assume (clk || ring_clk);
    if (ring_clk)
      assume (clk_edges_between >= 3'd5);
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       rst_n_previous      = 1'b0;
  logic       ring_rst_n_previous = 1'b0;
  logic [3:0] rst_low_edges       = 4'd0;
  logic [2:0] ring_rst_low_edges  = 3'd0;

  always_ff @(posedge step) begin
    rst_n_previous      <= rst_n;
    ring_rst_n_previous <= ring_rst_n;

    if (rst_n)
      rst_low_edges <= 4'd0;
    else if (clk && (rst_low_edges < 4'd8))
      rst_low_edges <= rst_low_edges + 4'd1;

    if (ring_rst_n)
      ring_rst_low_edges <= 3'd0;
    else if (ring_clk && (ring_rst_low_edges < 3'd4))
      ring_rst_low_edges <= ring_rst_low_edges + 3'd1;
  end

  // Minimum lengths, counted in edges that sample the reset low. Both
  // resets are low from the first step. rst_n is released no earlier than
  // ring_rst_n while both are applied.
  always_comb begin
    if (rst_n && !rst_n_previous) begin
      assume (rst_low_edges >= 4'd8);
      assume (ring_rst_n);
    end
    if (ring_rst_n && !ring_rst_n_previous)
      assume (ring_rst_low_edges >= 3'd4);
  end

  // Both domains have been through a reset of the minimum length, which
  // flushes the synchronizers and the start state
  logic clk_reset_seen  = 1'b0;
  logic ring_reset_seen = 1'b0;
  logic settled;

  always_ff @(posedge step) begin
    if (clk && (rst_low_edges == 4'd8))
      clk_reset_seen <= 1'b1;
    if (ring_clk && (ring_rst_low_edges == 3'd4))
      ring_reset_seen <= 1'b1;
  end

  assign settled = clk_reset_seen && ring_reset_seen;

  // ==========================================================================
  // Update taken 8 or more ring cycles after the last one
  // ==========================================================================

  logic [2:0] ring_edges_since_take = 3'd0;

  always_ff @(posedge step) begin
    if (ring_clk) begin
      if (take)
        ring_edges_since_take <= 3'd0;
      else if (ring_edges_since_take < 3'd7)
        ring_edges_since_take <= ring_edges_since_take + 3'd1;
    end
  end

  // Ring edge k after a take sees k - 1 here, so 7 marks 8 cycles or more
  always_comb begin
    if (settled && ring_clk && ring_update && !ring_rst && (ring_edges_since_take == 3'd7))
      assert (take);
  end

  // ==========================================================================
  // Torn copies
  // ==========================================================================

  logic write_a;
  logic write_b;
  logic written_a = 1'b0;
  logic written_b = 1'b0;
  logic copied_a  = 1'b0;
  logic copied_b  = 1'b0;

  assign write_a = ring_clk && (merge || (take && latest));
  assign write_b = ring_clk && take && !latest;

  // A write at a step that also holds a clk edge counts against the copies
  // at that edge and at the clk edges before and after it
  always_ff @(posedge step) begin
    if (clk) begin
      written_a <= write_a;
      written_b <= write_b;
      copied_a  <= copy && !copy_from_b;
      copied_b  <= copy && copy_from_b;
    end else begin
      written_a <= written_a || write_a;
      written_b <= written_b || write_b;
    end
  end

  always_comb begin
    if (settled && clk && copy)
      assert (copy_from_b ? !(written_b || write_b) : !(written_a || write_a));
    if (settled && write_a)
      assert (!copied_a);
    if (settled && write_b)
      assert (!copied_b);
  end

  // ==========================================================================
  // Watched update
  // ==========================================================================

  logic watch_start;
  logic watching      = 1'b0;
  logic newer_a       = 1'b0;
  logic newer_b       = 1'b0;
  logic newer_holding = 1'b0;

  assign watch_start = settled && ring_clk && take && watch && !watching;

  always_ff @(posedge step) begin
    if (watch_start) begin
      watching <= 1'b1;
      newer_a  <= latest;
      newer_b  <= !latest;
    end else if (ring_clk) begin
      if (merge)
        newer_a <= latest ? newer_b : newer_a;
      else if (take && latest)
        newer_a <= 1'b1;
      else if (take)
        newer_b <= 1'b1;
    end

    if (watch_start)
      newer_holding <= 1'b0;
    else if (clk && rst)
      newer_holding <= 1'b0;
    else if (clk && copy)
      newer_holding <= copy_from_b ? newer_b : newer_a;
  end

  // Holding never goes back to an older version but at rst
  always_comb begin
    if (watching && clk && copy && newer_holding)
      assert (copy_from_b ? newer_b : newer_a);
  end

  // ==========================================================================
  // Start command after an update
  // ==========================================================================

  logic [2:0] clk_edges_after_take = 3'd0;
  logic       reset_after_take     = 1'b0;

  always_ff @(posedge step) begin
    if (watch_start) begin
      clk_edges_after_take <= 3'd0;
      reset_after_take     <= 1'b0;
    end else if (clk) begin
      if (clk_edges_after_take < 3'd5)
        clk_edges_after_take <= clk_edges_after_take + 3'd1;
      if (rst)
        reset_after_take <= 1'b1;
    end
  end

  // Counting clk edges after the take's ring_clk edge, the first stages
  // take request and latest at edge 2 at the latest, the second stages
  // have them after edge 3, and the copy is made at edge 5 on a new
  // request (edge 4 on a change of latest). A start command accepted at
  // edge 6 sees the copy. Edge 6 sees a count of 5 here.
  always_comb begin
    if (watching && clk && (clk_edges_after_take >= 3'd5) && !reset_after_take)
      assert (newer_holding);
  end

  // ==========================================================================
  // Update taken while rst_n is low
  // ==========================================================================

  logic       reset_take          = 1'b0;
  logic       released            = 1'b0;
  logic [2:0] edges_after_release = 3'd0;

  always_ff @(posedge step) begin
    if (watch_start) begin
      reset_take <= !rst_n && ring_rst_n;
      released   <= 1'b0;
    end else if (!released) begin
      if (!ring_rst_n)
        reset_take <= 1'b0;
      if (ring_clk && take && !rst_n)
        reset_take <= 1'b0;
      if (clk && rst_n) begin
        released            <= 1'b1;
        edges_after_release <= 3'd1;
      end
    end else if (clk) begin
      if (!rst_n)
        reset_take <= 1'b0;
      else if (edges_after_release < 3'd4)
        edges_after_release <= edges_after_release + 3'd1;
    end
  end

  // Edge 0 is the first clk edge that samples rst_n high. The reset
  // synchronizer drops rst after edge 1, awake rises after edge 2 and the
  // copy for the waiting request is made at edge 3, so a start command
  // accepted at edge 4 sees it.
  always_comb begin
    if (watching && reset_take && released && clk && (edges_after_release >= 3'd4) &&
        (clk_edges_after_take >= 3'd5))
      assert (newer_holding);
  end

  // ==========================================================================
  // Request progress
  // ==========================================================================

  logic [2:0] request_age      = 3'd0;
  logic       reset_since_ring = 1'b0;

  always_ff @(posedge step) begin
    if (ring_clk) begin
      reset_since_ring <= 1'b0;
      if (take || !request || ring_rst || reset_since_ring || (clk && rst))
        request_age <= 3'd0;
      else if (request_age < 3'd7)
        request_age <= request_age + 3'd1;
    end else if (clk && rst) begin
      reset_since_ring <= 1'b1;
    end
  end

  // With both sides out of reset, a new copy is made by the clk edge
  // before the next ring_clk edge, the acknowledge of its shadow is
  // synchronized by ring_clk edge 3 at the latest, and the request falls
  // at edge 4
  always_comb begin
    if (settled && ring_clk && request && !ring_rst && !reset_since_ring && !(clk && rst))
      assert (request_age < 3'd4);
  end

  // ==========================================================================
  // Reached states
  // ==========================================================================

  always_comb begin
    cover (watching && reset_take && released && clk && (edges_after_release == 3'd4) &&
           (clk_edges_after_take >= 3'd5));
    cover (settled && ring_clk && take && (u_ring_segment.acknowledge_a_synced || u_ring_segment.acknowledge_b_synced));
    cover (settled && ring_clk && request && (request_age == 3'd3));
  end

endmodule
