// ============================================================================
// ithaca_fpa.sv   Ithaca-FPA top level
// ============================================================================

module ithaca_fpa #(
  parameter int TILES = 12
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Write stream
  input  logic                   wr_valid,
  input  logic [255:0]           wr_data,
  input  logic                   wr_last,
  output logic                   wr_ready,

  // Result stream
  output logic                   res_valid,
  output logic [127:0]           res_data,
  output logic                   res_last,
  input  logic                   res_ready,

  // Ring
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   ring_in,
  input  logic                   ring_shift,
  input  logic                   ring_update,
  output logic                   ring_out,

  // Scan
  input  logic                   scan_en,
  input  logic [TILES*4+8-1:0]   scan_in,
  output logic [TILES*4+8-1:0]   scan_out
);

  localparam int ARM_TILES   = TILES / 2;
  localparam int GROUP_TILES = 4;
  localparam int GROUPS      = (ARM_TILES + GROUP_TILES - 1) / GROUP_TILES;
  localparam int BUS_WIDTH   = 311;

  // ==========================================================================
  // Tile count
  // ==========================================================================

  if ((TILES != 12) && (TILES != 14) && (TILES != 16)) begin : g_tiles_unsupported
    $fatal(1, "ithaca_fpa: TILES must be 12, 14 or 16");
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic rst;
  logic ring_rst;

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

  // ==========================================================================
  // Ring
  // ==========================================================================

  logic [79:0] ring_shadow_a;
  logic [79:0] ring_shadow_b;
  logic        ring_latest;
  logic        ring_request;
  logic        ring_acknowledge_a;
  logic        ring_acknowledge_b;
  logic [79:0] ring_values;

  ring_segment u_ring_segment (
    .ring_clk           (ring_clk),
    .ring_rst           (ring_rst),
    .ring_in            (ring_in),
    .ring_shift         (ring_shift),
    .ring_update        (ring_update),
    .ring_out           (ring_out),
    .shadow_a           (ring_shadow_a),
    .shadow_b           (ring_shadow_b),
    .latest             (ring_latest),
    .request            (ring_request),
    .acknowledge_a      (ring_acknowledge_a),
    .acknowledge_b      (ring_acknowledge_b)
  );

  ring_holding u_ring_holding (
    .clk                (clk),
    .rst                (rst),
    .request            (ring_request),
    .latest             (ring_latest),
    .shadow_a           (ring_shadow_a),
    .shadow_b           (ring_shadow_b),
    .acknowledge_a      (ring_acknowledge_a),
    .acknowledge_b      (ring_acknowledge_b),
    .holding            (ring_values)
  );

  // ==========================================================================
  // Host interface and memories
  // ==========================================================================

  logic         row_low;
  logic         row_write;
  logic [9:0]   row_index;
  logic [255:0] row_data;
  logic         list_write;
  logic         list_select;
  logic [7:0]   list_entry;
  logic [63:0]  list_data;
  logic         write_next;
  logic         start_valid;
  logic         start_list;
  logic [7:0]   start_first;
  logic [5:0]   start_count;
  logic [10:0]  start_fields;
  logic [79:0]  start_ring;
  logic         start_take;

  host_interface u_host_interface (
    .clk          (clk),
    .rst          (rst),
    .wr_valid     (wr_valid),
    .wr_data      (wr_data),
    .wr_last      (wr_last),
    .wr_ready     (wr_ready),
    .row_low      (row_low),
    .row_write    (row_write),
    .row_index    (row_index),
    .row_data     (row_data),
    .list_write   (list_write),
    .list_select  (list_select),
    .list_entry   (list_entry),
    .list_data    (list_data),
    .write_next   (write_next),
    .ring_holding (ring_values),
    .start_valid  (start_valid),
    .start_list   (start_list),
    .start_first  (start_first),
    .start_count  (start_count),
    .start_fields (start_fields),
    .start_ring   (start_ring),
    .start_take   (start_take)
  );

  logic         list_read;
  logic         list_read_select;
  logic [7:0]   list_read_entry;
  logic         list_valid;
  logic [63:0]  list_read_data;
  logic         row_read;
  logic [9:0]   row_read_index;
  logic         row_valid;
  logic [511:0] row_read_data;

  mem_particle u_mem_particle (
    .clk         (clk),
    .rst         (rst),
    .write_low   (row_low),
    .write_row   (row_write),
    .write_index (row_index),
    .write_data  (row_data),
    .read_enable (row_read),
    .read_index  (row_read_index),
    .read_valid  (row_valid),
    .read_data   (row_read_data)
  );

  mem_list u_mem_list (
    .clk          (clk),
    .rst          (rst),
    .write_enable (list_write),
    .write_list   (list_select),
    .write_entry  (list_entry),
    .write_data   (list_data),
    .read_enable  (list_read),
    .read_list    (list_read_select),
    .read_entry   (list_read_entry),
    .read_valid   (list_valid),
    .read_data    (list_read_data)
  );

  // ==========================================================================
  // Read path
  // ==========================================================================

  logic         pass_list;
  logic [7:0]   pass_first;
  logic [5:0]   pass_count;
  logic [10:0]  pass_fields;
  logic         head_valid;
  logic [511:0] head_row;
  logic [15:0]  head_tag;
  logic [47:0]  head_param;
  logic         head_pop;

  read_skid u_read_skid (
    .clk              (clk),
    .rst              (rst),
    .write_next       (write_next),
    .pass_start       (start_take),
    .pass_list        (pass_list),
    .pass_first       (pass_first),
    .pass_count       (pass_count),
    .pass_fields      (pass_fields),
    .list_read        (list_read),
    .list_read_select (list_read_select),
    .list_read_entry  (list_read_entry),
    .list_valid       (list_valid),
    .list_data        (list_read_data),
    .row_read         (row_read),
    .row_read_index   (row_read_index),
    .row_valid        (row_valid),
    .row_data         (row_read_data),
    .head_valid       (head_valid),
    .head_row         (head_row),
    .head_tag         (head_tag),
    .head_param       (head_param),
    .head_pop         (head_pop)
  );

  // ==========================================================================
  // Sequencer and predictor
  // ==========================================================================

  logic         root_stall;
  logic         root_reset;
  logic         predict_valid;
  logic         predict_ready;
  logic [31:0]  sys_time;
  logic [7:0]   time_exp;
  logic [7:0]   pos_exp;
  logic         predicted_valid;
  logic [191:0] predicted_pos;
  logic [74:0]  predicted_vel;
  logic [24:0]  predicted_mass;
  logic [15:0]  predicted_tag;
  logic         chains_empty;
  logic         field_waiting;
  logic         drain_start;
  logic [5:0]   drain_count;
  logic         root_drain;
  logic [2:0]   bus_op;
  logic [3:0]   bus_tile;
  logic         bus_slot;
  logic [9:0]   bus_index;
  logic [191:0] bus_pos;
  logic [74:0]  bus_vel;
  logic [24:0]  bus_mass;

  sequencer #(
    .TILES (TILES)
  ) u_sequencer (
    .clk             (clk),
    .rst             (rst),
    .stall           (root_stall),
    .scan_en         (scan_en),
    .start_valid     (start_valid),
    .start_list      (start_list),
    .start_first     (start_first),
    .start_count     (start_count),
    .start_fields    (start_fields),
    .start_ring      (start_ring),
    .start_take      (start_take),
    .read_list       (pass_list),
    .read_first      (pass_first),
    .read_count      (pass_count),
    .read_fields     (pass_fields),
    .head_valid      (head_valid),
    .head_tag        (head_tag[15:10]),
    .head_param      (head_param),
    .head_pop        (head_pop),
    .predict_valid   (predict_valid),
    .predict_ready   (predict_ready),
    .sys_time        (sys_time),
    .time_exp        (time_exp),
    .pos_exp         (pos_exp),
    .predicted_valid (predicted_valid),
    .predicted_pos   (predicted_pos),
    .predicted_vel   (predicted_vel),
    .predicted_mass  (predicted_mass),
    .predicted_tag   (predicted_tag),
    .chains_empty    (chains_empty),
    .field_waiting   (field_waiting),
    .drain_start     (drain_start),
    .drain_count     (drain_count),
    .bus_op          (bus_op),
    .bus_tile        (bus_tile),
    .bus_slot        (bus_slot),
    .bus_index       (bus_index),
    .bus_pos         (bus_pos),
    .bus_vel         (bus_vel),
    .bus_mass        (bus_mass)
  );

  predictor u_predictor (
    .clk       (clk),
    .rst       (rst),
    .advance   (!root_stall),
    .scan_en   (scan_en),
    .in_valid  (predict_valid),
    .in_ready  (predict_ready),
    .in_row    (head_row),
    .in_tag    (head_tag),
    .sys_time  (sys_time),
    .time_exp  (time_exp),
    .pos_exp   (pos_exp),
    .out_valid (predicted_valid),
    .out_pos   (predicted_pos),
    .out_vel   (predicted_vel),
    .out_mass  (predicted_mass),
    .out_tag   (predicted_tag)
  );

  // ==========================================================================
  // Broadcast root
  // ==========================================================================

  // Stall cycles are memory write cycles and cycles in which the field phase waits for the drain
  always_ff @(posedge clk) begin
    if (rst)
      root_stall <= 1'b0;
    else
      root_stall <= write_next || (field_waiting && !chains_empty);
  end

  always_ff @(posedge clk) begin
    root_reset <= rst;
  end

  logic [BUS_WIDTH-1:0] root_bus;

  assign root_bus = {root_drain, bus_op, bus_tile, bus_slot, bus_index, bus_mass, bus_vel, bus_pos};

  // ==========================================================================
  // Relays
  // ==========================================================================

  logic                 arm_reset [2];
  logic                 arm_stall [2];
  logic [BUS_WIDTH-1:0] arm_bus [2];
  logic                 group_reset [2][GROUPS];
  logic                 group_stall [2][GROUPS];
  logic [BUS_WIDTH-1:0] group_bus [2][GROUPS];

  for (genvar arm = 0; arm < 2; arm++) begin : g_arm
    bus_relay #(
      .BUS_WIDTH (BUS_WIDTH)
    ) u_relay_a (
      .clk       (clk),
      .reset_in  (root_reset),
      .stall_in  (root_stall),
      .bus_in    (root_bus),
      .reset_out (arm_reset[arm]),
      .stall_out (arm_stall[arm]),
      .bus_out   (arm_bus[arm])
    );

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      bus_relay #(
        .BUS_WIDTH (BUS_WIDTH)
      ) u_relay_b (
        .clk       (clk),
        .reset_in  (arm_reset[arm]),
        .stall_in  (arm_stall[arm]),
        .bus_in    (arm_bus[arm]),
        .reset_out (group_reset[arm][group]),
        .stall_out (group_stall[arm][group]),
        .bus_out   (group_bus[arm][group])
      );
    end
  end

  // ==========================================================================
  // Tiles
  // ==========================================================================

  logic         chain_valid [TILES];
  logic [127:0] chain_data [TILES];
  logic [127:0] arm_data [2];

  for (genvar arm = 0; arm < 2; arm++) begin : g_arm_tiles
    for (genvar position = 0; position < ARM_TILES; position++) begin : g_tile
      localparam int TILE  = arm * ARM_TILES + position;
      localparam int GROUP = position / GROUP_TILES;

      logic [BUS_WIDTH-1:0] tile_bus;
      logic                 tile_chain_valid;
      logic [127:0]         tile_chain_data;

      assign tile_bus = group_bus[arm][GROUP];

      // The far tile of each arm takes zeros into its chain
      if (position == ARM_TILES - 1) begin : g_far
        assign tile_chain_valid = 1'b0;
        assign tile_chain_data  = '0;
      end else begin : g_near
        assign tile_chain_valid = chain_valid[TILE + 1];
        assign tile_chain_data  = chain_data[TILE + 1];
      end

      fpa_tile u_tile (
        .clk             (clk),
        .bc_rst          (group_reset[arm][GROUP]),
        .bc_stall        (group_stall[arm][GROUP]),
        .bc_op           (tile_bus[309:307]),
        .bc_tile         (tile_bus[306:303]),
        .bc_slot         (tile_bus[302]),
        .bc_index        (tile_bus[301:292]),
        .bc_drain        (tile_bus[310]),
        .bc_pos          (tile_bus[191:0]),
        .bc_vel          (tile_bus[266:192]),
        .bc_mass         (tile_bus[291:267]),
        .tile_id         (4'(TILE)),
        .chain_in_valid  (tile_chain_valid),
        .chain_in_data   (tile_chain_data),
        .chain_out_valid (chain_valid[TILE]),
        .chain_out_data  (chain_data[TILE]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[4*TILE+3:4*TILE]),
        .scan_out        (scan_out[4*TILE+3:4*TILE])
      );
    end

    assign arm_data[arm] = chain_data[arm * ARM_TILES];
  end

  // Top chains are stitched in layout
  assign scan_out[TILES*4+7:TILES*4] = '0;

  // ==========================================================================
  // Result hub
  // ==========================================================================

  result_hub #(
    .TILES (TILES)
  ) u_result_hub (
    .clk          (clk),
    .rst          (rst),
    .drain_start  (drain_start),
    .drain_count  (drain_count),
    .chains_empty (chains_empty),
    .drain        (root_drain),
    .arm_data     (arm_data),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_last     (res_last),
    .res_ready    (res_ready)
  );

endmodule
