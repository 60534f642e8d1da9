// Syntax sequencer of one tile slot, holding the slot's window, CDF store, context model and level map.
module ed_syntax_sequencer
  import ed_pkg::*;
#(
  parameter int TILE = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                clear,
  input  logic                                scan_en,

  // STREAM HEAD
  input  logic                                beat_valid,
  input  logic [BEAT_W-1:0]                   beat_data,
  input  logic [KEEP_W-1:0]                   beat_keep,
  input  logic                                beat_last,
  input  logic                                beat_user,
  output logic                                beat_pop,

  // OUTPUT FIFO
  output logic                                word_push,
  output logic [WORD_W-1:0]                   word_data,
  output logic                                word_last,
  input  logic                                word_room,

  // MACROS
  output logic                                s1_ce,
  output logic                                s1_we,
  output logic [COPY_ADDR_W-1:0]              s1_addr,
  output logic [COPY_DATA_W-1:0]              s1_wdata,
  input  logic [COPY_DATA_W-1:0]              s1_rdata,
  output logic                                s2_ce,
  output logic                                s2_we,
  output logic [COPY_ADDR_W-1:0]              s2_addr,
  output logic [COPY_DATA_W-1:0]              s2_wdata,
  input  logic [COPY_DATA_W-1:0]              s2_rdata,
  output logic                                mode_ce,
  output logic                                mode_we,
  output logic [MODE_ADDR_W-1:0]              mode_addr,
  output logic [MODE_DATA_W-1:0]              mode_wdata,
  input  logic [MODE_DATA_W-1:0]              mode_rdata,
  output logic                                line0_ce,
  output logic                                line0_we,
  output logic [LINE_ADDR_W-1:0]              line0_addr,
  output logic [LINE_DATA_W-1:0]              line0_wdata,
  input  logic [LINE_DATA_W-1:0]              line0_rdata,
  output logic                                line1_ce,
  output logic                                line1_we,
  output logic [LINE_ADDR_W-1:0]              line1_addr,
  output logic [LINE_DATA_W-1:0]              line1_wdata,
  input  logic [LINE_DATA_W-1:0]              line1_rdata,

  // RANGE DECODER
  input  logic                                turn_tile,
  output logic                                request_valid,
  output logic                                request_init,
  output logic [4:0]                          request_size,
  output logic [SYMBOL_MAX-2:0][15:0]         request_icdf,
  output logic                                request_pair,
  output logic                                candidate_bool,
  output logic [CANDIDATES-1:0]               candidate_valid,
  output logic [CANDIDATES-1:0][2:0][15:0]    candidate_icdf,
  output logic [WINDOW_LOOK-1:0]              window_bits,
  input  logic                                result_valid,
  input  logic [3:0]                          result_symbol,
  input  logic                                result_pair,
  input  logic [1:0]                          result_second,
  input  logic                                consume_valid,
  input  logic [5:0]                          consume_bits
);

  // TURN
  logic turn_a;

  assign turn_a = turn_tile == 1'(TILE);

  // TILE STATES
  typedef enum logic [2:0] {
    TILE_IDLE,
    TILE_LOAD,
    TILE_START,
    TILE_INIT,
    TILE_DECODE,
    TILE_DRAIN,
    TILE_SAVE
  } tile_state_t;

  // SYNTAX ELEMENTS
  typedef enum logic [4:0] {
    EL_KIND,
    EL_TX_SIZE,
    EL_TX_SIZE_64,
    EL_CLASS,
    EL_COL_STEP,
    EL_COL_LITERAL,
    EL_ROW,
    EL_SMALLER,
    EL_SKIP,
    EL_EOB_PT,
    EL_EOB_EXTRA,
    EL_EOB_BIT,
    EL_SCAN_START,
    EL_CHAIN,
    EL_BASE_EOB,
    EL_BASE,
    EL_RANGE,
    EL_SEEK,
    EL_DC_SIGN,
    EL_SIGN,
    EL_GOLOMB_LENGTH,
    EL_GOLOMB_DATA
  } element_t;

  // Decode state of the tile. Position 0 of the chain is the one being decoded.
  typedef struct packed {
    element_t    element;
    logic        ready;            // the element's record has been read, so it may decode
    logic [1:0]  plane;
    logic [4:0]  tx;
    logic [1:0]  tx_class;
    logic [9:0]  column;
    logic [3:0]  row;
    logic        smaller;
    logic [3:0]  literal_left;
    logic [3:0]  eob_pt;
    logic [3:0]  eob_bits_left;
    logic [10:0] eob;
    logic [9:0]  scan_index;
    logic [3:0]  level;            // level of position 0
    logic [2:0]  range_count;
    logic [5:0]  base_context;     // coeff_base context of position 0
    logic [4:0]  range_context;    // coeff_br context of position 0
    logic        sign;
    logic [4:0]  golomb_length;
    logic [4:0]  golomb_left;
    logic [19:0] golomb_value;
    logic [5:0]  cumulative;
    logic [1:0]  dc_category;
  } decode_t;

  // What one symbol does besides changing the decode state.
  typedef struct packed {
    logic              word;
    logic [WORD_W-1:0] word_data;
    logic              word_last;
    logic              count_block;
    logic              block_start;
    logic              block_end;
    logic              row_advance;
    logic              tile_end;
    logic              position_done;
    logic              advance;       // the chain moves on by one position
    logic              skip;          // and by one more, past a zero level
    logic              scan_start;
    logic              sign_start;
  } effect_t;

  // UNIT WIRING
  logic                          side_valid;
  logic [BEAT_W-1:0]             side_data;
  logic                          side_pop;
  logic                          tile_open;
  logic                          tile_close;
  logic                          window_ready;

  logic [1:0]                    next_kind;
  logic [COPY_ADDR_W-1:0]        next_copy_addr;
  logic                          next_copy_half;
  logic [MODE_ADDR_W-1:0]        next_mode_addr;
  logic [7:0]                    next_mode_offset;
  logic [4:0]                    next_size;
  logic                          next_pair_valid;
  logic [COPY_ADDR_W-1:0]        next_pair_addr;
  logic [4:0]                    record_size;
  logic [3:0][1:0]               source;
  logic [8:0]                    range_here;
  logic [3:0]                    source_half;
  logic [3:0][2:0][15:0]         source_icdf;
  logic                          queue_room;
  logic                          queue_empty;
  logic                          image_write;
  logic [8:0]                    image_index;
  logic                          save_read;
  logic [8:0]                    save_index;
  logic [COPY_DATA_W-1:0]        save_copy_data;
  logic [MODE_DATA_W-1:0]        save_mode_data;

  logic                          map_clear;
  logic                          map_write_valid;
  logic [4:0]                    map_write_row;
  logic [4:0]                    map_write_col;
  logic [LEVEL_W-1:0]            map_write_level;
  logic                          late_valid;    // second level of a turn, written one cycle late
  logic [9:0]                    late_position;
  logic [LEVEL_W-1:0]            late_level;
  logic                          late_valid_q;
  logic [9:0]                    late_position_q;
  logic [LEVEL_W-1:0]            late_level_q;
  logic [4:0]                    map_read_row;
  logic [4:0]                    map_read_col;
  logic [3:0][LEVEL_W-1:0]       map_right;
  logic [3:0][LEVEL_W-1:0]       map_below;
  logic [LEVEL_W-1:0]            map_diagonal;
  logic [LEVEL_W-1:0]            map_self;
  logic                          read_first;
  logic                          seek_turn_q;   // this turn's sign bit was found by a seek

  logic                          context_tile_start;
  logic                          row_advance;
  logic                          block_start;
  logic                          row_update;
  logic                          context_ready;
  logic                          lines_idle;
  logic [3:0]                    skip_context;
  logic [1:0]                    dc_context;
  logic                          block_end;
  logic [7:0]                    end_byte;
  logic [3:0]                    level0;
  logic [3:0]                    level1;
  logic [3:0][5:0]               base1;
  logic [4:0]                    range1;
  logic [5:0]                    base2;
  logic [4:0]                    range2;
  logic [3:0][5:0]               base2_assumed;
  logic [1:0][LEVEL_W-1:0]       chain_level;

  // STATE
  tile_state_t       tile_state;
  decode_t           dec_q;
  decode_t           dec_alone;         // next state without a pair's second symbol
  decode_t           dec_next;
  logic [3:0][9:0]   chain_q;           // {row, col} of positions 0 to 3
  logic              forward_q;         // the chain runs in the sign pass direction
  logic              save_q;
  logic [7:0]        tag_q;
  logic [31:0]       blocks_q;
  logic [9:0]        superblock_row_q;
  logic [2:0][9:0]   previous_column_q;
  logic [8:0]        image_count_q;
  logic              init_sent_q;
  logic [5:0]        search_diagonal_q;
  logic [10:0]       search_base_q;

  logic [1:0]             loc_kind_q;
  logic [COPY_ADDR_W-1:0] loc_copy_addr_q;
  logic                   loc_copy_half_q;
  logic [MODE_ADDR_W-1:0] loc_mode_addr_q;
  logic [7:0]             loc_mode_offset_q;
  logic [4:0]             loc_size_q;
  logic                   pair_valid_q;
  logic [COPY_ADDR_W-1:0] pair_addr_q;

  logic [1:0]                    out_count_q;
  logic [1:0][WORD_W-1:0]        out_data_q;
  logic [1:0]                    out_last_q;
  logic [8:0]                    save_index_q;
  logic [2:0]                    save_phase_q;

  // UNITS
  ed_bit_window u_bit_window (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_keep     (beat_keep),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .beat_pop      (beat_pop),
    .side_valid    (side_valid),
    .side_data     (side_data),
    .side_pop      (side_pop),
    .tile_open     (tile_open),
    .tile_close    (tile_close),
    .between_tiles (tile_state == TILE_IDLE),
    .window_bits   (window_bits),
    .window_ready  (window_ready),
    .consume_valid (consume_valid),
    .consume_bits  (consume_bits)
  );

  ed_cdf_store u_cdf_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .clear            (clear),
    .turn_a           (turn_a),
    .s1_ce            (s1_ce),
    .s1_we            (s1_we),
    .s1_addr          (s1_addr),
    .s1_wdata         (s1_wdata),
    .s1_rdata         (s1_rdata),
    .s2_ce            (s2_ce),
    .s2_we            (s2_we),
    .s2_addr          (s2_addr),
    .s2_wdata         (s2_wdata),
    .s2_rdata         (s2_rdata),
    .mode_ce          (mode_ce),
    .mode_we          (mode_we),
    .mode_addr        (mode_addr),
    .mode_wdata       (mode_wdata),
    .mode_rdata       (mode_rdata),
    .next_kind        (next_kind),
    .next_copy_addr   (next_copy_addr),
    .next_copy_half   (next_copy_half),
    .next_mode_addr   (next_mode_addr),
    .next_mode_offset (next_mode_offset),
    .next_size        (next_size),
    .next_pair_valid  (next_pair_valid),
    .next_pair_addr   (next_pair_addr),
    .decode_valid     (request_valid),
    .record_icdf      (request_icdf),
    .record_size      (record_size),
    .candidate_bool   (bool_element),
    .candidate_source (source),
    .candidate_half   (source_half),
    .candidate_icdf   (source_icdf),
    .result_valid     (result_valid),
    .result_symbol    (result_symbol),
    .result_pair      (result_pair),
    .result_second    (result_second),
    .queue_room       (queue_room),
    .queue_empty      (queue_empty),
    .image_write      (image_write),
    .image_index      (image_index),
    .image_data       (side_data),
    .save_read        (save_read),
    .save_index       (save_index),
    .save_copy_data   (save_copy_data),
    .save_mode_data   (save_mode_data)
  );

  ed_level_map u_level_map (
    .clk           (clk),
    .scan_en       (scan_en),
    .map_clear     (map_clear),
    .write_valid   (map_write_valid),
    .write_row     (map_write_row),
    .write_col     (map_write_col),
    .write_level   (map_write_level),
    .read_row      (map_read_row),
    .read_col      (map_read_col),
    .read_right    (map_right),
    .read_below    (map_below),
    .read_diagonal (map_diagonal),
    .read_self     (map_self)
  );

  // TRANSFORM SHAPE
  // The block's sizes are registered from the next decode state, so the scan steps and the
  // record tables start from flops. A pair's second symbol never sets the size, so the state
  // without it is used.
  // log2 of the transform's width and height in samples, by AV1 TxSize
  logic [2:0] width_log2_next;
  logic [2:0] height_log2_next;

  always_comb begin
    case (dec_alone.tx)
      5'd0: {width_log2_next, height_log2_next} = {3'd2, 3'd2};
      5'd1: {width_log2_next, height_log2_next} = {3'd3, 3'd3};
      5'd2: {width_log2_next, height_log2_next} = {3'd4, 3'd4};
      5'd3: {width_log2_next, height_log2_next} = {3'd5, 3'd5};
      5'd4: {width_log2_next, height_log2_next} = {3'd6, 3'd6};
      5'd5: {width_log2_next, height_log2_next} = {3'd2, 3'd3};
      5'd6: {width_log2_next, height_log2_next} = {3'd3, 3'd2};
      5'd7: {width_log2_next, height_log2_next} = {3'd3, 3'd4};
      5'd8: {width_log2_next, height_log2_next} = {3'd4, 3'd3};
      5'd9: {width_log2_next, height_log2_next} = {3'd4, 3'd5};
      5'd10: {width_log2_next, height_log2_next} = {3'd5, 3'd4};
      5'd11: {width_log2_next, height_log2_next} = {3'd5, 3'd6};
      5'd12: {width_log2_next, height_log2_next} = {3'd6, 3'd5};
      5'd13: {width_log2_next, height_log2_next} = {3'd2, 3'd4};
      5'd14: {width_log2_next, height_log2_next} = {3'd4, 3'd2};
      5'd15: {width_log2_next, height_log2_next} = {3'd3, 3'd5};
      5'd16: {width_log2_next, height_log2_next} = {3'd5, 3'd3};
      5'd17: {width_log2_next, height_log2_next} = {3'd4, 3'd6};
      default: {width_log2_next, height_log2_next} = {3'd6, 3'd4};
    endcase
  end

  logic [2:0]  coded_width_next;
  logic [2:0]  coded_height_next;
  logic [3:0]  log2_sum;
  logic [2:0]  size_context_next;
  logic [2:0]  eob_multisize_next;
  logic [1:0]  shape_next;
  logic [1:0]  area_shape_next;
  logic [4:0]  width_units_next;
  logic [4:0]  height_units_next;
  logic [4:0]  width_last_next;
  logic [4:0]  height_last_next;
  logic [10:0] area_next;
  logic [2:0]  coded_width_log2;
  logic [2:0]  coded_height_log2;
  logic [2:0]  size_context;
  logic [2:0]  range_size_context;
  logic [2:0]  eob_multisize;
  logic [1:0]  shape;
  logic [1:0]  area_shape;
  logic        ptype;
  logic [4:0]  width_units;
  logic [4:0]  height_units;
  logic [4:0]  width_last;
  logic [4:0]  height_last;
  logic [10:0] area;
  logic [10:0] eob_start;
  logic        pairs_allowed;

  assign coded_width_next = (width_log2_next > 3'd5) ? 3'd5 : width_log2_next;
  assign coded_height_next = (height_log2_next > 3'd5) ? 3'd5 : height_log2_next;
  assign log2_sum = 4'(width_log2_next) + 4'(height_log2_next) - 4'd3;
  assign size_context_next = 3'(log2_sum >> 1);
  assign eob_multisize_next = 3'(4'(coded_width_next) + 4'(coded_height_next) - 4'd4);
  assign shape_next = (width_log2_next == height_log2_next) ? 2'd0 : (width_log2_next < height_log2_next) ? 2'd1 : 2'd2;
  assign area_shape_next = (coded_width_next == coded_height_next) ? 2'd0 : (coded_width_next < coded_height_next) ? 2'd1 : 2'd2;
  assign width_units_next = 5'(6'd1 << (width_log2_next - 3'd2));
  assign height_units_next = 5'(6'd1 << (height_log2_next - 3'd2));
  assign width_last_next = 5'((6'd1 << coded_width_next) - 6'd1);
  assign height_last_next = 5'((6'd1 << coded_height_next) - 6'd1);
  assign area_next = 11'd1 << (4'(coded_width_next) + 4'(coded_height_next));

  always_ff @(posedge clk) begin
    coded_width_log2 <= coded_width_next;
    coded_height_log2 <= coded_height_next;
    size_context <= size_context_next;
    eob_multisize <= eob_multisize_next;
    shape <= shape_next;
    area_shape <= area_shape_next;
    width_units <= width_units_next;
    height_units <= height_units_next;
    width_last <= width_last_next;
    height_last <= height_last_next;
    area <= area_next;
  end

  assign range_size_context = (size_context > 3'd3) ? 3'd3 : size_context;
  assign ptype = dec_q.plane != 2'd0;
  assign eob_start = (dec_q.eob_pt < 4'd2) ? 11'(dec_q.eob_pt) : (11'd1 << (dec_q.eob_pt - 4'd2)) + 11'd1;
  assign pairs_allowed = size_context != 3'd4;

  // SCAN ORDER
  // Diagonal d holds rows diagonal_low(d) to diagonal_high(d) of the coded area. Square
  // areas alternate direction, taller ones run down each diagonal and wider ones up.
  function automatic logic [4:0] diagonal_low(input logic [5:0] d);
    return (d > 6'(width_last)) ? 5'(d - 6'(width_last)) : 5'd0;
  endfunction

  function automatic logic [4:0] diagonal_high(input logic [5:0] d);
    return (d < 6'(height_last)) ? 5'(d) : height_last;
  endfunction

  function automatic logic diagonal_down(input logic [5:0] d);
    return (area_shape == 2'd0) ? d[0] : area_shape == 2'd1;
  endfunction

  // Next position of the pass: forward in the sign pass, backward in the level pass.
  function automatic logic [9:0] scan_step(input logic [9:0] position, input logic forward);
    logic [4:0] row;
    logic [4:0] col;
    logic [5:0] d;
    logic       down;
    logic [5:0] e;
    logic [4:0] next_row;
    row = position[9:5];
    col = position[4:0];
    d = 6'(row) + 6'(col);
    down = diagonal_down(d);
    case (dec_q.tx_class)
      2'd2: begin
        if (forward)
          return (col == width_last) ? {row + 5'd1, 5'd0} : {row, col + 5'd1};
        return (col == 5'd0) ? {row - 5'd1, width_last} : {row, col - 5'd1};
      end
      2'd1: begin
        if (forward)
          return (row == height_last) ? {5'd0, col + 5'd1} : {row + 5'd1, col};
        return (row == 5'd0) ? {height_last, col - 5'd1} : {row - 5'd1, col};
      end
      default: begin
        // Going forward on a downward diagonal, or backward on an upward one, the row grows.
        if (forward == down && row != diagonal_high(d))
          return {row + 5'd1, col - 5'd1};
        if (forward != down && row != diagonal_low(d))
          return {row - 5'd1, col + 5'd1};
        e = forward ? d + 6'd1 : d - 6'd1;
        if (forward == diagonal_down(e))
          next_row = diagonal_low(e);
        else
          next_row = diagonal_high(e);
        return {next_row, 5'(e - 6'(next_row))};
      end
    endcase
  endfunction

  // Start of the level pass: the position of scan index eob - 1, four diagonals a cycle. The
  // chain behind it is filled in the next cycle.
  localparam int SEARCH_WIDTH = 4;

  logic [10:0] search_length;
  logic        search_found;
  logic [9:0]  search_position;

  always_comb begin
    logic [10:0] base;
    logic        found;
    base = search_base_q;
    found = 1'b0;
    search_position = '0;
    search_length = '0;
    for (int i = 0; i < SEARCH_WIDTH; i++) begin
      logic [5:0]  d;
      logic [4:0]  low;
      logic [4:0]  high;
      logic [10:0] length;
      logic [10:0] offset;
      logic [4:0]  found_row;
      d = search_diagonal_q + 6'(i);
      low = diagonal_low(d);
      high = diagonal_high(d);
      length = 11'(high - low) + 11'd1;
      offset = 11'(dec_q.scan_index) - base;
      found_row = diagonal_down(d) ? low + 5'(offset) : high - 5'(offset);
      if (!found && offset < length) begin
        found = 1'b1;
        search_position = {found_row, 5'(d - 6'(found_row))};
      end
      base = base + length;
    end
    search_length = base - search_base_q;
    search_found = found;
    case (dec_q.tx_class)
      2'd2: begin
        search_found = 1'b1;
        search_position = {5'(dec_q.scan_index >> coded_width_log2), 5'(dec_q.scan_index) & width_last};
      end
      2'd1: begin
        search_found = 1'b1;
        search_position = {5'(dec_q.scan_index) & height_last, 5'(dec_q.scan_index >> coded_height_log2)};
      end
      default: begin
      end
    endcase
  end

  // The first position of the level pass has no decoded neighbour.
  logic [4:0] range_empty;
  logic       start_near;

  always_comb begin
    case (dec_q.tx_class)
      2'd1: start_near = chain_q[0][4:0] == 5'd0;
      2'd2: start_near = chain_q[0][9:5] == 5'd0;
      default: start_near = chain_q[0][9:5] < 5'd2 && chain_q[0][4:0] < 5'd2;
    endcase
    if (chain_q[0] == 10'd0)
      range_empty = 5'd0;
    else
      range_empty = start_near ? 5'd7 : 5'd14;
  end

  // CHAIN STEPS
  // Two steps past position 3 are registered in every cycle. A chain moves by two only in
  // cycle B of a turn whose cycle A left it in place, so that move takes them from flops.
  logic [9:0] shift_one;
  logic [9:0] shift_two;
  logic [1:0][9:0] shift_q;

  logic [9:0] start_one;
  logic [9:0] start_two;
  logic [9:0] start_three;
  logic [9:0] sign_one;
  logic [9:0] sign_two;
  logic [9:0] sign_three;

  always_comb begin
    start_one = scan_step(chain_q[0], 1'b0);
    start_two = scan_step(start_one, 1'b0);
    start_three = scan_step(start_two, 1'b0);
    sign_one = scan_step(10'd0, 1'b1);
    sign_two = scan_step(sign_one, 1'b1);
    sign_three = scan_step(sign_two, 1'b1);
    shift_one = scan_step(chain_q[3], forward_q);
    shift_two = scan_step(shift_one, forward_q);
  end

  always_ff @(posedge clk) begin
    shift_q <= {shift_two, shift_one};
  end

  // CONTEXTS
  // The map is read at position 2 in cycle A and in a seek, and at position 3 otherwise, so
  // the context model registers what it reads a cycle before it is used. When position 0
  // of the level pass is scan index 0, both reads go to scan index 1 instead, whose level
  // the sign pass needs in its first cycle. The choice is registered, and the address has
  // its own copy of read_first, whose load in the context model delayed the whole read.
  logic       map_scan_one_q;     // the read goes to scan index 1
  logic       map_first_q;        // copy of read_first_q for the address alone
  logic [9:0] map_position;

  always_comb begin
    if (map_scan_one_q)
      map_position = sign_one;
    else if (map_first_q)
      map_position = chain_q[2];
    else
      map_position = chain_q[3];
  end

  ed_context_model u_context_model (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .read_row      (map_read_row),
    .read_col      (map_read_col),
    .read_right    (map_right),
    .read_below    (map_below),
    .read_diagonal (map_diagonal),
    .read_self     (map_self),
    .line0_ce      (line0_ce),
    .line0_we      (line0_we),
    .line0_addr    (line0_addr),
    .line0_wdata   (line0_wdata),
    .line0_rdata   (line0_rdata),
    .line1_ce      (line1_ce),
    .line1_we      (line1_we),
    .line1_addr    (line1_addr),
    .line1_wdata   (line1_wdata),
    .line1_rdata   (line1_rdata),
    .tile_start    (context_tile_start),
    .row_advance   (row_advance),
    .block_start   (block_start),
    .row_update    (row_update),
    .plane         (dec_q.plane),
    .column        (dec_next.column),
    .row           (dec_q.row),
    .width_units   (width_units),
    .height_units  (height_units),
    .tx_smaller    (dec_next.smaller),
    .context_ready (context_ready),
    .lines_idle    (lines_idle),
    .skip_context  (skip_context),
    .dc_context    (dc_context),
    .block_end     (block_end),
    .end_byte      (end_byte),
    .read_first    (read_first),
    .pending_valid (late_valid_q),
    .pending_row   (late_position_q[9:5]),
    .pending_col   (late_position_q[4:0]),
    .pending_level (late_level_q),
    .tx_class      (dec_q.tx_class),
    .shape         (shape),
    .chain_row     ({map_position[9:5], chain_q[1][9:5], chain_q[0][9:5]}),
    .chain_col     ({map_position[4:0], chain_q[1][4:0], chain_q[0][4:0]}),
    .level0        (level0),
    .level1        (level1),
    .base1         (base1),
    .range1        (range1),
    .base2         (base2),
    .range2        (range2),
    .base2_assumed (base2_assumed),
    .chain_level   (chain_level)
  );

  // RECORD LOCATIONS
  // Each location is a table over the context fields, so no division or multiplication
  // lies between a context and the macro address.
  function automatic logic [8:0] base_location(input logic [5:0] context_value, input logic plane_type);
    logic [7:0] word;
    logic       half;
    word = '0;
    half = 1'b0;
    for (int x = 0; x < 42; x++) begin
      if (context_value == 6'(x)) begin
        if (x == 0 || x == 41) begin
          word = 8'd0;
          half = x == 41;
        end else if ((x - 1) % 5 == 0) begin
          word = 8'(17 + ((x - 1) / 5) / 2);
          half = 1'(((x - 1) / 5) % 2);
        end else begin
          word = 8'(1 + 2 * ((x - 1) / 5) + ((x - 1) % 5 - 1) / 2);
          half = 1'(((x - 1) % 5 - 1) % 2);
        end
      end
    end
    return {class_first(size_context[1:0], plane_type) + word, half};
  endfunction

  function automatic logic [7:0] class_first(input logic [1:0] size, input logic plane_type);
    logic [7:0] first;
    first = '0;
    for (int k = 0; k < 8; k++)
      if ({size, plane_type} == 3'(k))
        first = 8'(21 * k);
    return first;
  endfunction

  function automatic logic [8:0] range_location(input logic [4:0] context_value, input logic plane_type);
    logic [7:0] index;
    index = class_first(range_size_context[1:0], plane_type) + 8'(context_value);
    return {8'd168 + 8'(index >> 1), index[0]};
  endfunction

  // {word, bit offset} of the mode-bank CDFs chosen by a context
  function automatic logic [13:0] skip_place(input logic [2:0] size, input logic [3:0] context_value);
    logic [13:0] place;
    place = '0;
    for (int z = 0; z < 5; z++)
      for (int x = 0; x < 13; x++)
        if (size == 3'(z) && context_value == 4'(x))
          place = {6'(23 + (13 * z + x) / 12), 8'(21 * ((13 * z + x) % 12))};
    return place;
  endfunction

  function automatic logic [13:0] eob_extra_place(input logic [2:0] size, input logic plane_type, input logic [3:0] eob_pt);
    logic [13:0] place;
    place = '0;
    for (int z = 0; z < 5; z++)
      for (int t = 0; t < 2; t++)
        for (int e = 3; e < 12; e++)
          if (size == 3'(z) && plane_type == 1'(t) && eob_pt == 4'(e))
            place = {6'(29 + (9 * (2 * z + t) + e - 3) / 12), 8'(21 * ((9 * (2 * z + t) + e - 3) % 12))};
    return place;
  endfunction

  function automatic logic [13:0] base_eob_place(input logic [2:0] size, input logic plane_type, input logic [1:0] context_value);
    logic [13:0] place;
    place = '0;
    for (int z = 0; z < 5; z++)
      for (int t = 0; t < 2; t++)
        for (int x = 0; x < 4; x++)
          if (size == 3'(z) && plane_type == 1'(t) && context_value == 2'(x))
            place = {6'(17 + (4 * (2 * z + t) + x) / 7), 8'(36 * ((4 * (2 * z + t) + x) % 7))};
    return place;
  endfunction

  function automatic logic [13:0] base_mode_place(input logic plane_type, input logic [5:0] context_value);
    logic [13:0] place;
    place = '0;
    for (int t = 0; t < 2; t++)
      for (int x = 0; x < 42; x++)
        if (plane_type == 1'(t) && context_value == 6'(x))
          place = {6'((42 * t + x) / 5), 8'(51 * ((42 * t + x) % 5))};
    return place;
  endfunction

  function automatic logic [7:0] dc_sign_offset(input logic plane_type, input logic [1:0] context_value);
    logic [7:0] offset;
    offset = '0;
    for (int t = 0; t < 2; t++)
      for (int x = 0; x < 3; x++)
        if (plane_type == 1'(t) && context_value == 2'(x))
          offset = 8'(126 + 21 * (3 * t + x));
    return offset;
  endfunction

  // DECODED WORDS
  function automatic logic [WORD_W-1:0] block_word(input decode_t state, input logic skip, input logic [10:0] eob);
    return {WORD_BLOCK, state.plane, state.tx, state.tx_class, skip, state.smaller, eob, state.column, state.row, superblock_row_q, 14'd0};
  endfunction

  // ONE SYMBOL
  // Applies a decoded symbol to the decode state. base_next and range_next are the contexts
  // of the next position of the level pass, level_next and level_later the levels of the
  // next two positions of the sign pass, and position that of chain position 0 as the
  // symbol sees it.
  function automatic void step(
    input  decode_t    state,
    input  logic [3:0] symbol,
    input  logic [5:0] base_next,
    input  logic [4:0] range_next,
    input  logic [3:0] level_next,
    input  logic [3:0] level_later,
    input  logic [9:0] position,
    output decode_t    after,
    output effect_t    effect
  );
    logic        coefficient_done;
    logic [19:0] magnitude;
    logic [31:0] value;
    logic [6:0]  sum;
    logic        position_end;
    logic [10:0] eob;

    after = state;
    effect = '0;
    coefficient_done = 1'b0;
    position_end = 1'b0;
    magnitude = 20'(state.level);
    eob = state.eob;

    case (state.element)
      EL_KIND: begin
        if (symbol == 4'd4) begin
          effect.word = 1'b1;
          effect.word_data = {WORD_TILE_END, 20'd0, tag_q, blocks_q};
          effect.word_last = !save_q;
          effect.tile_end = 1'b1;
          after.ready = 1'b0;
        end else if (symbol == 4'd3) begin
          effect.row_advance = 1'b1;
        end else begin
          after.plane = symbol[1:0];
          after.element = EL_TX_SIZE;
        end
      end
      EL_TX_SIZE: begin
        case (symbol)
          4'd10: after.tx = 5'd13;
          4'd11: after.tx = 5'd14;
          4'd12: after.tx = 5'd15;
          4'd13: after.tx = 5'd16;
          4'd14: after.tx = 5'd0;
          default: after.tx = (symbol >= 4'd4) ? 5'(symbol) + 5'd1 : 5'(symbol);
        endcase
        after.tx_class = 2'd0;
        if (symbol == 4'd14)
          after.element = EL_TX_SIZE_64;
        else if (symbol <= 4'd2 || (symbol >= 4'd4 && symbol <= 4'd7) || symbol == 4'd10 || symbol == 4'd11)
          after.element = EL_CLASS;
        else
          after.element = EL_COL_STEP;
      end
      EL_TX_SIZE_64: begin
        case (symbol)
          4'd0: after.tx = 5'd4;
          4'd1: after.tx = 5'd11;
          4'd2: after.tx = 5'd12;
          4'd3: after.tx = 5'd17;
          default: after.tx = 5'd18;
        endcase
        after.element = EL_COL_STEP;
      end
      EL_CLASS: begin
        after.tx_class = symbol[1:0];
        after.element = EL_COL_STEP;
      end
      EL_COL_STEP: begin
        if (symbol == 4'd15) begin
          after.column = '0;
          after.literal_left = 4'd10;
          after.element = EL_COL_LITERAL;
        end else begin
          after.column = previous_column_q[state.plane] + 10'(symbol);
          after.element = EL_ROW;
          effect.block_start = 1'b1;
        end
      end
      EL_COL_LITERAL: begin
        after.column = {state.column[8:0], symbol[0]};
        after.literal_left = state.literal_left - 4'd1;
        if (state.literal_left == 4'd1) begin
          after.element = EL_ROW;
          effect.block_start = 1'b1;
        end
      end
      EL_ROW: begin
        after.row = symbol;
        after.element = EL_SMALLER;
      end
      EL_SMALLER: begin
        after.smaller = symbol[0];
        after.element = EL_SKIP;
        after.ready = context_ready;
      end
      EL_SKIP: begin
        if (symbol[0]) begin
          effect.word = 1'b1;
          effect.word_data = block_word(state, 1'b1, 11'd0);
          effect.count_block = 1'b1;
          effect.block_end = 1'b1;
          after.cumulative = '0;
          after.dc_category = '0;
          after.element = EL_KIND;
        end else begin
          after.element = EL_EOB_PT;
        end
      end
      EL_EOB_PT: begin
        after.eob_pt = symbol + 4'd1;
        if (symbol >= 4'd2) begin
          after.element = EL_EOB_EXTRA;
        end else begin
          eob = 11'(symbol) + 11'd1;
          effect.scan_start = 1'b1;
        end
      end
      EL_EOB_EXTRA: begin
        eob = eob_start + (symbol[0] ? (11'd1 << (state.eob_pt - 4'd3)) : 11'd0);
        after.eob_bits_left = state.eob_pt - 4'd3;
        if (state.eob_pt == 4'd3)
          effect.scan_start = 1'b1;
        else
          after.element = EL_EOB_BIT;
      end
      EL_EOB_BIT: begin
        eob = state.eob + (symbol[0] ? (11'd1 << (state.eob_bits_left - 4'd1)) : 11'd0);
        after.eob_bits_left = state.eob_bits_left - 4'd1;
        if (state.eob_bits_left == 4'd1)
          effect.scan_start = 1'b1;
      end
      EL_BASE_EOB: begin
        after.level = symbol + 4'd1;
        after.range_count = 3'd0;
        if (symbol == 4'd2)
          after.element = EL_RANGE;
        else
          position_end = 1'b1;
      end
      EL_BASE: begin
        after.level = symbol;
        after.range_count = 3'd0;
        if (symbol == 4'd3)
          after.element = EL_RANGE;
        else
          position_end = 1'b1;
      end
      EL_RANGE: begin
        after.level = state.level + symbol;
        after.range_count = state.range_count + 3'd1;
        if (symbol != 4'd3 || state.range_count == 3'd3)
          position_end = 1'b1;
      end
      EL_DC_SIGN, EL_SIGN: begin
        after.sign = symbol[0];
        if (state.scan_index == 10'd0)
          after.dc_category = symbol[0] ? 2'd1 : 2'd2;
        if (state.level == 4'd15) begin
          after.golomb_length = 5'd1;
          after.element = EL_GOLOMB_LENGTH;
        end else begin
          coefficient_done = 1'b1;
        end
      end
      EL_GOLOMB_LENGTH: begin
        after.golomb_value = 20'd1;
        if (symbol[0] || state.golomb_length == 5'd20) begin
          after.golomb_left = state.golomb_length - 5'd1;
          if (state.golomb_length == 5'd1) begin
            coefficient_done = 1'b1;
            magnitude = 20'd15;
          end else begin
            after.element = EL_GOLOMB_DATA;
          end
        end else begin
          after.golomb_length = state.golomb_length + 5'd1;
        end
      end
      EL_GOLOMB_DATA: begin
        after.golomb_value = {state.golomb_value[18:0], symbol[0]};
        after.golomb_left = state.golomb_left - 5'd1;
        if (state.golomb_left == 5'd1) begin
          coefficient_done = 1'b1;
          magnitude = 20'({state.golomb_value[18:0], symbol[0]} + 20'd14);
        end
      end
      default: begin
      end
    endcase

    // END OF BLOCK
    if (effect.scan_start) begin
      after.eob = eob;
      after.scan_index = 10'(eob - 11'd1);
      after.element = EL_SCAN_START;
      after.ready = 1'b0;
      effect.word = 1'b1;
      effect.word_data = block_word(state, 1'b0, eob);
      effect.count_block = 1'b1;
    end else begin
      after.eob = eob;
    end

    // END OF A POSITION IN THE LEVEL PASS
    if (position_end) begin
      effect.position_done = 1'b1;
      if (state.scan_index == 10'd0) begin
        effect.sign_start = 1'b1;
        after.element = EL_SEEK;
        after.ready = 1'b0;
        after.cumulative = '0;
        after.dc_category = '0;
      end else begin
        effect.advance = 1'b1;
        after.scan_index = state.scan_index - 10'd1;
        after.element = EL_BASE;
        after.base_context = base_next;
        after.range_context = range_next;
      end
    end

    // END OF A COEFFICIENT IN THE SIGN PASS
    if (coefficient_done) begin
      value = after.sign ? -32'(magnitude) : 32'(magnitude);
      effect.word = 1'b1;
      effect.word_data = {WORD_COEFF, 18'd0, position, value};
      sum = 7'(state.cumulative) + ((magnitude > 20'd63) ? 7'd63 : 7'(magnitude));
      after.cumulative = (sum > 7'd63) ? 6'd63 : sum[5:0];
      if (11'(state.scan_index) == state.eob - 11'd1) begin
        effect.block_end = 1'b1;
        after.element = EL_KIND;
      end else begin
        effect.advance = 1'b1;
        after.scan_index = state.scan_index + 10'd1;
        after.level = level_next;
        if (level_next != 4'd0) begin
          after.element = EL_SIGN;
        end else if (level_later != 4'd0 && 11'(state.scan_index) + 11'd2 < state.eob) begin
          effect.skip = 1'b1;
          after.scan_index = state.scan_index + 10'd2;
          after.level = level_later;
          after.element = EL_SIGN;
        end else begin
          after.element = EL_SEEK;
          after.ready = 1'b0;
        end
      end
    end
  endfunction

  // RANGE RECORD OF POSITION 0
  always_comb begin
    range_here = range_location(dec_q.range_context, ptype);
  end

  // STAGE-2 CANDIDATES, CYCLE A
  // Outcomes 0 to 2 of a base symbol go on to the next position's base symbol, and a range
  // symbol goes on to the next base symbol or, at outcome 3, to its own record again.
  logic            bool_element;
  logic            sign_next;     // the coefficient after this one starts with a sign bit
  logic [3:0][8:0] follow;        // record of the next position's base symbol, by outcome

  always_comb begin
    for (int j = 0; j < 4; j++)
      follow[j] = base_location(base1[j], ptype);
  end

  assign bool_element = dec_q.element == EL_SIGN || dec_q.element == EL_GOLOMB_LENGTH || dec_q.element == EL_GOLOMB_DATA || dec_q.element == EL_EOB_BIT || dec_q.element == EL_COL_LITERAL;
  assign sign_next = 11'(dec_q.scan_index) + 11'd1 < dec_q.eob && chain_level[0] != 4'd0;

  always_comb begin
    source = '{default: SOURCE_NONE};
    source_half = '0;
    case (dec_q.element)
      EL_BASE: begin
        if (pairs_allowed && dec_q.scan_index != 10'd0) begin
          for (int j = 0; j < 3; j++) begin
            source_half[j] = follow[j][0];
            if (base1[j] == dec_q.base_context)
              source[j] = SOURCE_SAME;
            else if (pair_valid_q && follow[j][8:1] == pair_addr_q)
              source[j] = SOURCE_PAIR;
          end
        end
        if (pairs_allowed && pair_valid_q && range_here[8:1] == pair_addr_q) begin
          source[3] = SOURCE_PAIR;
          source_half[3] = range_here[0];
        end
      end
      EL_RANGE: begin
        if (pairs_allowed) begin
          for (int j = 0; j < 4; j++) begin
            source_half[j] = follow[3][0];
            if (j == 3 && dec_q.range_count != 3'd3)
              source[j] = SOURCE_SAME;
            else if (dec_q.scan_index != 10'd0 && pair_valid_q && follow[3][8:1] == pair_addr_q)
              source[j] = SOURCE_PAIR;
          end
        end
      end
      EL_SIGN: begin
        if (dec_q.level == 4'd15 || sign_next)
          source[1:0] = {SOURCE_BOOL, SOURCE_BOOL};
      end
      EL_GOLOMB_LENGTH: begin
        source[0] = SOURCE_BOOL;
        if (dec_q.golomb_length != 5'd1 || sign_next)
          source[1] = SOURCE_BOOL;
      end
      EL_GOLOMB_DATA: begin
        if (dec_q.golomb_left != 5'd1 || sign_next)
          source[1:0] = {SOURCE_BOOL, SOURCE_BOOL};
      end
      EL_EOB_BIT: begin
        if (dec_q.eob_bits_left != 4'd1)
          source[1:0] = {SOURCE_BOOL, SOURCE_BOOL};
      end
      EL_COL_LITERAL: begin
        if (dec_q.literal_left != 4'd1)
          source[1:0] = {SOURCE_BOOL, SOURCE_BOOL};
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    for (int j = 0; j < CANDIDATES; j++) begin
      candidate_valid[j] = (j < 4) ? source[j % 4] != SOURCE_NONE : 1'b0;
      candidate_icdf[j] = (j < 4) ? source_icdf[j % 4] : '0;
    end
  end

  assign request_pair = |candidate_valid;
  assign candidate_bool = bool_element;

  // TURN RESULT, CYCLE B
  logic       decoded;
  logic [3:0] first;
  logic [3:0] second;
  logic       pair;
  logic [3:0] level_first;
  logic       stays;
  decode_t    after_first;
  decode_t    after_second;
  effect_t    effect_first;
  effect_t    effect_second;
  logic [9:0] second_position;
  logic [5:0] second_base;
  logic [4:0] second_range;
  logic [3:0] second_level;

  assign decoded = result_valid && !turn_a && tile_state == TILE_DECODE;
  assign first = result_symbol;
  assign second = {2'd0, result_second};
  assign pair = result_pair;

  // The level pass needs the settled levels of positions 0 and 1 for the later contexts.
  // Both are zero outside its decodes, because the context model adds them to its sums.
  always_comb begin
    case (dec_q.element)
      EL_BASE_EOB: level_first = first + 4'd1;
      EL_BASE: level_first = first;
      EL_RANGE: level_first = dec_q.level + first;
      default: level_first = 4'd0;
    endcase
    if (!decoded)
      level_first = 4'd0;
  end


  assign stays = (dec_q.element == EL_RANGE && first == 4'd3 && dec_q.range_count != 3'd3) || (dec_q.element == EL_BASE && first == 4'd3) || (dec_q.element == EL_BASE_EOB && first == 4'd2);
  assign level0 = level_first;
  assign level1 = (pair && (dec_q.element == EL_BASE || dec_q.element == EL_RANGE)) ? {1'b0, stays, second[1:0]} : 4'd0;

  function automatic logic [1:0] clip3(input logic [3:0] level);
    return (level > 4'd3) ? 2'd3 : level[1:0];
  endfunction

  always_comb begin
    step(dec_q, first, base1[clip3(level_first)], range1, chain_level[0], seek_turn_q ? 4'd0 : chain_level[1], chain_q[0], after_first, effect_first);
    if (effect_first.advance) begin
      second_position = chain_q[1];
      second_level = chain_level[1];
    end else begin
      second_position = chain_q[0];
      second_level = chain_level[0];
    end
    second_base = base2;
    second_range = range2;
    // The level two positions on is not read for the second symbol, so it skips no zero.
    step(after_first, second, second_base, second_range, second_level, 4'd0, second_position, after_second, effect_second);
  end

  // NEXT STATE
  // The next decode state and chain of every cycle but a pair's are built without the
  // second symbol.
  logic [1:0]   advance_alone;
  logic [3:0][9:0] chain_alone;
  logic         forward_alone;
  tile_state_t  tile_next;
  logic [3:0][9:0] chain_next;
  logic         forward_next;
  logic         block_done;
  logic [1:0]   word_count;
  logic [1:0][WORD_W-1:0] word_next;
  logic [1:0]   word_last_next;
  logic         count_block;

  always_comb begin
    dec_alone = dec_q;
    tile_next = tile_state;
    chain_alone = chain_q;
    forward_alone = forward_q;
    advance_alone = 2'd0;
    block_done = 1'b0;
    word_count = 2'd0;
    word_next = '0;
    word_last_next = '0;
    count_block = 1'b0;
    side_pop = 1'b0;
    image_write = 1'b0;
    tile_open = 1'b0;
    tile_close = 1'b0;
    context_tile_start = 1'b0;
    row_advance = 1'b0;
    block_start = 1'b0;
    block_end = 1'b0;
    save_read = 1'b0;
    late_valid = 1'b0;
    late_position = '0;
    late_level = '0;

    case (tile_state)
      TILE_IDLE: begin
        if (side_valid) begin
          side_pop = 1'b1;
          context_tile_start = 1'b1;
          tile_next = side_data[0] ? TILE_LOAD : TILE_START;
        end
      end

      TILE_LOAD: begin
        if (side_valid) begin
          side_pop = 1'b1;
          image_write = 1'b1;
          if (image_count_q == 9'(IMAGE_BEATS - 1))
            tile_next = TILE_START;
        end else if (beat_valid && !beat_user) begin
          // A data beat ends a short image, and the tile decodes from the CDFs as they stand.
          tile_next = TILE_START;
        end
      end

      TILE_START: begin
        if (lines_idle) begin
          tile_open = 1'b1;
          tile_next = TILE_INIT;
          dec_alone.element = EL_KIND;
          dec_alone.ready = 1'b0;
        end
      end

      TILE_INIT: begin
        if (consume_valid && !turn_a) begin
          tile_next = TILE_DECODE;
          dec_alone.ready = 1'b1;
        end
      end

      TILE_DECODE: begin
        if (decoded) begin
          dec_alone = after_first;
          advance_alone = 2'(effect_first.advance) + 2'(effect_first.skip);

          // WORDS
          if (effect_first.word) begin
            word_next[0] = effect_first.word_data;
            word_last_next[0] = effect_first.word_last;
          end
          if (pair && effect_second.word) begin
            word_next[effect_first.word] = effect_second.word_data;
            word_last_next[effect_first.word] = effect_second.word_last;
          end
          word_count = 2'(effect_first.word) + 2'(pair && effect_second.word);
          count_block = effect_first.count_block || (pair && effect_second.count_block);

          // LEVELS
          late_valid = pair && effect_second.position_done;
          late_position = second_position;
          late_level = after_second.level;

          // TILE, BLOCK AND PASS EVENTS
          block_start = effect_first.block_start || (pair && effect_second.block_start);
          row_advance = effect_first.row_advance;
          block_end = effect_first.block_end || (pair && effect_second.block_end);
          // The sign pass starts at position 0 with the chain turned forward.
          if (effect_first.sign_start) begin
            forward_alone = 1'b1;
            chain_alone = {sign_three, sign_two, sign_one, 10'd0};
            dec_alone.element = (dec_alone.level != 4'd0) ? EL_DC_SIGN : EL_SEEK;
            dec_alone.ready = dec_alone.level != 4'd0;
          end
          if (effect_first.tile_end) begin
            tile_close = 1'b1;
            tile_next = TILE_DRAIN;
          end
        end else begin
          // ELEMENTS SET UP OUTSIDE A TURN
          case (dec_q.element)
            EL_SKIP: begin
              if (!dec_q.ready && context_ready)
                dec_alone.ready = 1'b1;
            end
            EL_SCAN_START: begin
              if (search_found) begin
                chain_alone[0] = search_position;
                forward_alone = 1'b0;
                dec_alone.element = EL_CHAIN;
              end
            end
            EL_CHAIN: begin
              chain_alone[1] = start_one;
              chain_alone[2] = start_two;
              chain_alone[3] = start_three;
              dec_alone.element = EL_BASE_EOB;
              dec_alone.ready = 1'b1;
              dec_alone.range_context = range_empty;
            end
            // A zero level is passed each cycle, and the next sign is set up at once.
            EL_SEEK: begin
              if (dec_q.level != 4'd0) begin
                dec_alone.element = (dec_q.scan_index == 10'd0) ? EL_DC_SIGN : EL_SIGN;
                dec_alone.ready = 1'b1;
              end else if (11'(dec_q.scan_index) + 11'd1 >= dec_q.eob) begin
                block_done = 1'b1;
              end else begin
                advance_alone = 2'd1;
                dec_alone.scan_index = dec_q.scan_index + 10'd1;
                dec_alone.level = chain_level[0];
                if (chain_level[0] != 4'd0) begin
                  dec_alone.element = EL_SIGN;
                  dec_alone.ready = 1'b1;
                end
              end
            end
            default: begin
            end
          endcase
          if (block_done) begin
            block_end = 1'b1;
            dec_alone.element = EL_KIND;
            dec_alone.ready = 1'b1;
          end
        end

        // CHAIN
        // A sign pass that starts in this cycle has set its own chain.
        if (forward_alone == forward_q && advance_alone == 2'd1)
          chain_alone = {shift_one, chain_q[3], chain_q[2], chain_q[1]};
        else if (forward_alone == forward_q && advance_alone == 2'd2)
          chain_alone = {shift_q[1], shift_q[0], chain_q[3], chain_q[2]};
      end

      TILE_DRAIN: begin
        if (queue_empty && lines_idle)
          tile_next = save_q ? TILE_SAVE : TILE_IDLE;
      end

      // Each word of the copies gives two output words and each mode word four. A read is
      // issued only when no word waits, so that word_room covers the whole group.
      TILE_SAVE: begin
        if (save_phase_q == 3'd0) begin
          if (word_room && out_count_q == 2'd0)
            save_read = 1'b1;
        end else begin
          word_count = 2'd1;
          if (save_index_q[8])
            word_next[0] = save_mode_data[64*(2'(save_phase_q - 3'd1)) +: 64];
          else
            word_next[0] = save_copy_data[64*(save_phase_q[0] ? 0 : 1) +: 64];
          word_last_next[0] = save_index_q == 9'(COPY_WORDS + MODE_WORDS - 1) && save_phase_q == 3'd4;
          if (word_last_next[0])
            tile_next = TILE_IDLE;
        end
      end

      default: begin
      end
    endcase
  end

  // A pair's state follows its second symbol.
  always_comb begin
    dec_next = dec_alone;
    if (decoded && pair) begin
      dec_next = after_second;
      if (effect_first.sign_start || effect_second.sign_start) begin
        dec_next.element = (after_second.level != 4'd0) ? EL_DC_SIGN : EL_SEEK;
        dec_next.ready = after_second.level != 4'd0;
      end
    end
  end

  // LEVEL WRITES
  // The map has one write port: a turn's first settled level goes in at the end of cycle B
  // and the second at the end of the next cycle, which the context model forwards.
  assign map_write_valid = (decoded && effect_first.position_done) || late_valid_q;
  assign map_write_row = late_valid_q ? late_position_q[9:5] : chain_q[0][9:5];
  assign map_write_col = late_valid_q ? late_position_q[4:0] : chain_q[0][4:0];
  assign map_write_level = late_valid_q ? late_level_q : after_first.level;

  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      late_valid_q <= 1'b0;
    else
      late_valid_q <= late_valid;
  end

  always_ff @(posedge clk) begin
    late_position_q <= late_position;
    late_level_q <= late_level;
  end

  assign map_clear = block_start;
  assign row_update = decoded && dec_q.element == EL_ROW;
  assign end_byte = {dec_next.dc_category, dec_next.cumulative};
  assign save_index = save_index_q;
  assign image_index = image_count_q;

  // RECORD LOCATION OF THE NEXT ELEMENT
  typedef struct packed {
    logic [1:0]             kind;
    logic [COPY_ADDR_W-1:0] copy_addr;
    logic                   copy_half;
    logic [MODE_ADDR_W-1:0] mode_addr;
    logic [7:0]             mode_offset;
    logic [4:0]             size;
  } location_t;

  logic eob_pt_context;

  assign eob_pt_context = (eob_multisize <= 3'd4) && dec_q.tx_class != 2'd0;

  function automatic location_t locate(input decode_t next);
    location_t  place;
    logic       plane_type;
    logic [1:0] mode_index;
    logic [1:0] base_eob_context;
    plane_type = next.plane != 2'd0;
    if (next.scan_index == 10'd0)
      base_eob_context = 2'd0;
    else if (11'(next.scan_index) <= (area >> 3))
      base_eob_context = 2'd1;
    else if (11'(next.scan_index) <= (area >> 2))
      base_eob_context = 2'd2;
    else
      base_eob_context = 2'd3;
    place.kind = KIND_MODE;
    mode_index = '0;
    place.copy_addr = '0;
    place.copy_half = 1'b0;
    place.mode_addr = '0;
    place.mode_offset = '0;
    place.size = 5'd2;
    case (next.element)
      EL_KIND: begin
        place.mode_addr = 6'd55;
        place.size = 5'd5;
      end
      EL_TX_SIZE: begin
        place.mode_addr = 6'd49 + 6'(plane_type);
        place.size = 5'd15;
      end
      EL_TX_SIZE_64: begin
        place.mode_addr = 6'd55;
        place.mode_offset = plane_type ? 8'd132 : 8'd66;
        place.size = 5'd5;
      end
      EL_CLASS: begin
        place.mode_addr = 6'd49 + 6'(plane_type);
        place.mode_offset = 8'd216;
        place.size = 5'd3;
      end
      EL_COL_STEP: begin
        place.mode_addr = 6'd51 + 6'(plane_type);
        place.size = 5'd16;
      end
      EL_ROW: begin
        place.mode_addr = 6'd53 + 6'(plane_type);
        place.size = 5'd16;
      end
      EL_SMALLER: begin
        place.mode_addr = 6'd51 + 6'(plane_type);
        place.mode_offset = 8'd231;
      end
      EL_SKIP: begin
        {place.mode_addr, place.mode_offset} = skip_place(size_context, skip_context);
      end
      EL_EOB_PT: begin
        mode_index = {plane_type, eob_pt_context};
        place.size = 5'(eob_multisize) + 5'd5;
        case (eob_multisize)
          3'd0: place.mode_addr = 6'd37 + 6'(mode_index);
          3'd1: begin
            place.mode_addr = 6'd37 + 6'(mode_index);
            place.mode_offset = 8'd66;
          end
          3'd2: begin
            place.mode_addr = 6'd37 + 6'(mode_index);
            place.mode_offset = 8'd147;
          end
          3'd3: place.mode_addr = 6'd41 + 6'(mode_index);
          3'd4: begin
            place.mode_addr = 6'd41 + 6'(mode_index);
            place.mode_offset = 8'd111;
          end
          3'd5: place.mode_addr = 6'd45 + 6'(plane_type);
          default: place.mode_addr = 6'd47 + 6'(plane_type);
        endcase
      end
      EL_EOB_EXTRA: begin
        {place.mode_addr, place.mode_offset} = eob_extra_place(size_context, plane_type, next.eob_pt);
      end
      EL_BASE_EOB: begin
        {place.mode_addr, place.mode_offset} = base_eob_place(size_context, plane_type, base_eob_context);
        place.size = 5'd3;
      end
      EL_BASE: begin
        place.size = 5'd4;
        if (size_context == 3'd4) begin
          {place.mode_addr, place.mode_offset} = base_mode_place(plane_type, next.base_context);
        end else begin
          place.kind = KIND_COPY;
          {place.copy_addr, place.copy_half} = base_location(next.base_context, plane_type);
        end
      end
      EL_RANGE: begin
        place.kind = KIND_COPY;
        place.size = 5'd4;
        {place.copy_addr, place.copy_half} = range_location(next.range_context, plane_type);
      end
      EL_DC_SIGN: begin
        place.mode_addr = 6'd36;
        place.mode_offset = dc_sign_offset(plane_type, dc_context);
      end
      default: begin
        place.kind = KIND_BOOL;
      end
    endcase
    return place;
  endfunction

  // STAGE-2 COPY PREDICTION
  // The next turn's candidates read one word of the stage-2 copy. Before a base symbol it
  // is the word of the range record that outcome 3 needs, when outcomes 0 to 2 all take
  // the base symbol's own record or the next base record is not known in time. Otherwise,
  // and before a range symbol, it is the word of the base record that follows outcome 0.
  // The three base records that can follow are located before the turn's result picks one.
  // A record is only read before a base or range symbol, whose plane is the block's.
  logic [2:0][8:0] base_follows;     // after no move, before a range symbol, before a base symbol

  always_comb begin
    base_follows[0] = base_location(base1[3], ptype);
    base_follows[1] = base_location(base2_assumed[3], ptype);
    base_follows[2] = base_location(base2_assumed[0], ptype);
  end

  function automatic logic [9:0] predict(input decode_t next, input logic [1:0] moves, input logic [8:0] range_follow);
    logic [8:0] base_follow;
    logic       follow_same;
    logic       follow_range;
    logic       valid;
    base_follow = (moves == 2'd0) ? base_follows[0] : (next.element == EL_RANGE) ? base_follows[1] : base_follows[2];
    follow_same = base2_assumed[0] == next.base_context && base2_assumed[1] == next.base_context && base2_assumed[2] == next.base_context;
    follow_range = next.element == EL_BASE && (moves == 2'd2 || follow_same || next.scan_index == 10'd0);
    valid = decoded && pairs_allowed && (next.element == EL_BASE || next.element == EL_RANGE) && (follow_range || next.scan_index != 10'd0);
    return {valid, follow_range ? range_follow : base_follow};
  endfunction

  // NEXT RECORD AND CHAIN
  logic [1:0]      advance;
  location_t       place;
  logic [9:0]      guess;

  assign advance = advance_alone + 2'(decoded && pair && effect_second.advance);

  always_comb begin
    chain_next = chain_alone;
    forward_next = forward_alone;
    if (decoded && pair) begin
      if (effect_second.sign_start) begin
        forward_next = 1'b1;
        chain_next = {sign_three, sign_two, sign_one, 10'd0};
      end else if (advance == 2'd1) begin
        chain_next = {shift_one, chain_q[3], chain_q[2], chain_q[1]};
      end else if (advance == 2'd2) begin
        chain_next = {shift_q[1], shift_q[0], chain_q[3], chain_q[2]};
      end
    end
    place = locate(dec_next);
    guess = predict(dec_next, advance, range_location(dec_next.range_context, ptype));
  end

  logic update_loc;
  logic reading;

  assign update_loc = decoded || !dec_q.ready;
  assign reading = tile_state == TILE_DECODE || tile_state == TILE_INIT || tile_state == TILE_START;
  assign next_kind = !reading ? KIND_BOOL : update_loc ? place.kind : loc_kind_q;
  assign next_copy_addr = update_loc ? place.copy_addr : loc_copy_addr_q;
  assign next_copy_half = update_loc ? place.copy_half : loc_copy_half_q;
  assign next_mode_addr = update_loc ? place.mode_addr : loc_mode_addr_q;
  assign next_mode_offset = update_loc ? place.mode_offset : loc_mode_offset_q;
  assign next_size = update_loc ? place.size : loc_size_q;
  assign next_pair_valid = reading && (update_loc ? guess[9] : pair_valid_q);
  assign next_pair_addr = update_loc ? guess[8:1] : pair_addr_q;

  // MAP READ PORT
  // read_first marks cycle A. A seek holds it in every cycle, and so does cycle B of the
  // turn whose sign bit it found, because the chain moved on at the end of cycle A. The
  // choice is registered, so the map's address multiplexer starts from a flop.
  logic read_first_q;
  logic read_first_next;

  assign read_first = read_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      seek_turn_q <= 1'b0;
      read_first_q <= 1'b1;
      map_first_q <= 1'b1;
    end else begin
      seek_turn_q <= request_valid && seek_found;
      read_first_q <= read_first_next;
      map_first_q <= read_first_next;
    end
  end

  // A turn's result comes in cycle B, where the next cycle always reads first.
  assign read_first_next = !turn_a || dec_alone.element == EL_SEEK || (request_valid && seek_found);

  always_ff @(posedge clk) begin
    map_scan_one_q <= !forward_next && dec_next.scan_index == 10'd0;
  end

  // REQUESTS
  // A seek that finds its sign bit in cycle A decodes it in the same turn: the bit needs no
  // record, and the result is applied to the state the seek leaves.
  logic seek_found;

  assign seek_found = dec_q.element == EL_SEEK && dec_alone.element == EL_SIGN;
  assign request_valid = turn_a && tile_state == TILE_DECODE && (dec_q.ready || seek_found) && window_ready && word_room && queue_room;
  assign request_init = turn_a && tile_state == TILE_INIT && !init_sent_q && window_ready;
  assign request_size = record_size;

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      tile_state <= TILE_IDLE;
      chain_q <= '0;
      dec_q.element <= EL_KIND;
      dec_q.ready <= 1'b0;
      init_sent_q <= 1'b0;
      image_count_q <= '0;
      save_phase_q <= '0;
      save_index_q <= '0;
      out_count_q <= '0;
    end else begin
      tile_state <= tile_next;
      chain_q <= chain_next;
      dec_q.element <= dec_next.element;
      dec_q.ready <= dec_next.ready;
      if (request_init)
        init_sent_q <= 1'b1;
      if (tile_state != TILE_INIT)
        init_sent_q <= 1'b0;
      if (image_write)
        image_count_q <= image_count_q + 9'd1;
      if (tile_state == TILE_IDLE)
        image_count_q <= '0;
      if (tile_state == TILE_SAVE) begin
        if (save_read)
          save_phase_q <= 3'd1;
        else if (save_phase_q != 3'd0 && save_phase_q == (save_index_q[8] ? 3'd4 : 3'd2)) begin
          save_phase_q <= 3'd0;
          save_index_q <= save_index_q + 9'd1;
        end else if (save_phase_q != 3'd0)
          save_phase_q <= save_phase_q + 3'd1;
      end else begin
        save_phase_q <= '0;
        save_index_q <= '0;
      end
      out_count_q <= out_count_q - 2'(out_count_q != 2'd0) + word_count;
    end
  end

  always_ff @(posedge clk) begin
    {dec_q.plane, dec_q.tx, dec_q.tx_class, dec_q.column, dec_q.row, dec_q.smaller, dec_q.literal_left, dec_q.eob_pt, dec_q.eob_bits_left, dec_q.eob, dec_q.scan_index, dec_q.level, dec_q.range_count, dec_q.base_context, dec_q.range_context, dec_q.sign, dec_q.golomb_length, dec_q.golomb_left, dec_q.golomb_value, dec_q.cumulative, dec_q.dc_category} <= {dec_next.plane, dec_next.tx, dec_next.tx_class, dec_next.column, dec_next.row, dec_next.smaller, dec_next.literal_left, dec_next.eob_pt, dec_next.eob_bits_left, dec_next.eob, dec_next.scan_index, dec_next.level, dec_next.range_count, dec_next.base_context, dec_next.range_context, dec_next.sign, dec_next.golomb_length, dec_next.golomb_left, dec_next.golomb_value, dec_next.cumulative, dec_next.dc_category};
    forward_q <= forward_next;
    if (update_loc) begin
      loc_kind_q <= place.kind;
      loc_copy_addr_q <= place.copy_addr;
      loc_copy_half_q <= place.copy_half;
      loc_mode_addr_q <= place.mode_addr;
      loc_mode_offset_q <= place.mode_offset;
      loc_size_q <= place.size;
      pair_valid_q <= guess[9];
      pair_addr_q <= guess[8:1];
    end
    if (tile_state == TILE_DECODE && dec_q.element == EL_SCAN_START) begin
      search_diagonal_q <= search_diagonal_q + 6'(SEARCH_WIDTH);
      search_base_q <= search_base_q + search_length;
    end else begin
      search_diagonal_q <= '0;
      search_base_q <= '0;
    end
  end

  // OUTPUT WORDS
  // A turn can settle two words, which leave one a cycle.
  always_ff @(posedge clk) begin
    if (out_count_q == 2'd2) begin
      out_data_q[0] <= out_data_q[1];
      out_last_q[0] <= out_last_q[1];
    end
    if (out_count_q == 2'd0 || (out_count_q == 2'd1 && word_count != 2'd0)) begin
      if (out_count_q == 2'd0) begin
        out_data_q <= word_next;
        out_last_q <= word_last_next;
      end else begin
        out_data_q[0] <= word_next[0];
        out_last_q[0] <= word_last_next[0];
        out_data_q[1] <= word_next[1];
        out_last_q[1] <= word_last_next[1];
      end
    end
  end

  // TILE REGISTERS
  always_ff @(posedge clk) begin
    if (tile_state == TILE_IDLE && side_valid) begin
      save_q <= side_data[1];
      tag_q <= side_data[15:8];
      blocks_q <= '0;
      superblock_row_q <= '0;
      previous_column_q <= '0;
    end else begin
      if (count_block)
        blocks_q <= blocks_q + 32'd1;
      if (row_advance) begin
        superblock_row_q <= superblock_row_q + 10'd1;
        previous_column_q <= '0;
      end
      if (block_start)
        previous_column_q[dec_q.plane] <= dec_next.column;
    end
  end

  // OUTPUTS
  assign word_push = out_count_q != 2'd0;
  assign word_data = out_data_q[0];
  assign word_last = out_last_q[0];

endmodule
