// ============================================================================
// host_interface.sv   Write stream registers and packet parser
// ============================================================================

module host_interface (
  input  logic         clk,
  input  logic         rst,

  // Write stream
  input  logic         wr_valid,
  input  logic [255:0] wr_data,
  input  logic         wr_last,
  output logic         wr_ready,

  // Particle memory writes
  output logic         row_low,
  output logic         row_write,
  output logic [9:0]   row_index,
  output logic [255:0] row_data,

  // List memory writes
  output logic         list_write,
  output logic         list_select,
  output logic [7:0]   list_entry,
  output logic [63:0]  list_data,

  // Memory write in the next cycle
  output logic         write_next,

  // Start command
  input  logic [79:0]  ring_holding,
  output logic         start_valid,
  output logic         start_list,
  output logic [7:0]   start_first,
  output logic [5:0]   start_count,
  output logic [10:0]  start_fields,
  output logic [79:0]  start_ring,
  input  logic         start_take
);

  typedef enum logic [2:0] {
    HEADER,
    ROWS_LOW,
    ROWS_HIGH,
    LIST_PAYLOAD,
    DISCARD
  } parse_state_t;

  localparam logic [7:0] COMMAND_ROWS  = 8'h01;
  localparam logic [7:0] COMMAND_LIST  = 8'h02;
  localparam logic [7:0] COMMAND_START = 8'h03;

  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_last;
  logic [79:0]  beat_ring;
  logic         beat_taken;
  logic         start_header;
  logic         start_pending_next;
  parse_state_t state;

  // Pin registers
  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else if (wr_ready)
      beat_valid <= wr_valid;
    else if (beat_taken)
      beat_valid <= 1'b0;
  end

  // The holding register is copied with each beat, so that a start command
  // that waits in the pin registers keeps the values of its acceptance
  always_ff @(posedge clk) begin
    if (wr_ready) begin
      beat_data <= wr_data;
      beat_last <= wr_last;
      beat_ring <= ring_holding;
    end
  end

  // A pending start holds every beat behind it
  assign beat_taken   = beat_valid && !start_valid;
  assign start_header = beat_taken && (state == HEADER) && (beat_data[7:0] == COMMAND_START);

  assign start_pending_next = start_header || (start_valid && !start_take);

  // Ready register
  always_ff @(posedge clk) begin
    if (rst)
      wr_ready <= 1'b0;
    else
      wr_ready <= !start_pending_next;
  end

  // Parser
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEADER;
    end else if (beat_taken) begin
      case (state)
        HEADER: begin
          if (beat_last)
            state <= HEADER;
          else if (beat_data[7:0] == COMMAND_ROWS)
            state <= ROWS_LOW;
          else if (beat_data[7:0] == COMMAND_LIST)
            state <= LIST_PAYLOAD;
          else
            state <= DISCARD;
        end
        ROWS_LOW:
          state <= beat_last ? HEADER : ROWS_HIGH;
        ROWS_HIGH:
          state <= beat_last ? HEADER : ROWS_LOW;
        LIST_PAYLOAD:
          state <= beat_last ? HEADER : LIST_PAYLOAD;
        default:
          state <= beat_last ? HEADER : DISCARD;
      endcase
    end
  end

  // Row and entry addresses
  always_ff @(posedge clk) begin
    if (beat_taken && (state == HEADER)) begin
      row_index   <= beat_data[25:16];
      list_select <= beat_data[8];
      list_entry  <= beat_data[23:16];
    end else begin
      if (row_write)
        row_index <= row_index + 10'd1;
      if (list_write)
        list_entry <= list_entry + 8'd1;
    end
  end

  // Memory writes
  assign row_low    = beat_taken && (state == ROWS_LOW) && !beat_last;
  assign row_write  = beat_taken && (state == ROWS_HIGH);
  assign row_data   = beat_data;
  assign list_write = beat_taken && (state == LIST_PAYLOAD);
  assign list_data  = beat_data[63:0];
  assign write_next = row_write || list_write;

  // Start command
  always_ff @(posedge clk) begin
    if (rst)
      start_valid <= 1'b0;
    else
      start_valid <= start_pending_next;
  end

  // The ring values go with the command so that a held start keeps them
  always_ff @(posedge clk) begin
    if (start_header) begin
      start_list   <= beat_data[8];
      start_first  <= beat_data[23:16];
      start_count  <= beat_data[29:24];
      start_fields <= beat_data[42:32];
      start_ring   <= beat_ring;
    end
  end

endmodule
