// Byte window of one tile slot between its input FIFO and the range decoder.
module ed_bit_window
  import ed_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    clear,

  // STREAM HEAD
  input  logic                    beat_valid,
  input  logic [BEAT_W-1:0]       beat_data,
  input  logic [KEEP_W-1:0]       beat_keep,
  input  logic                    beat_last,
  input  logic                    beat_user,
  output logic                    beat_pop,

  // DESCRIPTOR AND IMAGE BEATS
  output logic                    side_valid,
  output logic [BEAT_W-1:0]       side_data,
  input  logic                    side_pop,

  // TILE CONTROL
  input  logic                    tile_open,
  input  logic                    tile_close,
  input  logic                    between_tiles, // a descriptor is due

  // DECODER
  output logic [WINDOW_LOOK-1:0]  window_bits,
  output logic                    window_ready,
  input  logic                    consume_valid,
  input  logic [5:0]              consume_bits
);

  localparam int SPAN = WINDOW_LOOK + BEAT_W;
  localparam int THIRDS = SPAN / 64;

  logic [SPAN-1:0] window_q;
  logic [7:0]      count_q;      // valid bits, from the top of the window
  logic [5:0]      pending_q;    // bits consumed by the last turn, not yet shifted out
  logic [THIRDS-1:0][5:0] shift_q;   // the same, once for each third of the shifter
  logic            open_q;       // data beats of the tile go into the window
  logic            ended_q;      // the tile's last beat is in the window
  logic            discard_q;    // the tile ended early, drop its remaining beats

  // BEAT IN BIT ORDER
  logic [BEAT_W-1:0] beat_bits;
  logic [4:0]        beat_bytes;

  always_comb begin
    beat_bytes = 5'd0;
    for (int i = 0; i < KEEP_W; i++) begin
      beat_bits[BEAT_W-1-8*i -: 8] = beat_keep[i] ? beat_data[8*i +: 8] : 8'd0;
      beat_bytes = beat_bytes + 5'(beat_keep[i]);
    end
  end

  // SHIFT AND APPEND
  logic [7:0]      count_left;
  logic [SPAN-1:0] window_left;
  logic            take_data;
  logic            drop_data;
  logic [SPAN-1:0] appended;

  assign count_left = (count_q > {2'd0, pending_q}) ? count_q - {2'd0, pending_q} : 8'd0;
  // The shift amount is registered once for each 64-bit third of the window, because one
  // register driving all 192 multiplexers of a stage took the first half of the cycle.
  always_comb begin
    for (int k = 0; k < THIRDS; k++) begin
      logic [SPAN-1:0] shifted;
      shifted = window_q << shift_q[k];
      window_left[64*k +: 64] = shifted[64*k +: 64];
    end
  end
  assign take_data = open_q && !ended_q && beat_valid && !beat_user && count_left <= 8'(WINDOW_LOOK);
  // Data beats where a descriptor is due are dropped, so a source that sends them cannot hold
  // the slot.
  assign drop_data = (discard_q || between_tiles) && beat_valid && !beat_user;
  assign appended = {beat_bits, {WINDOW_LOOK{1'b0}}} >> count_left;

  always_ff @(posedge clk) begin
    if (!rst_n || clear || tile_close) begin
      count_q <= 8'd0;
      pending_q <= 6'd0;
      shift_q <= '0;
      ended_q <= 1'b0;
    end else begin
      pending_q <= consume_valid ? consume_bits : 6'd0;
      shift_q <= {THIRDS{consume_valid ? consume_bits : 6'd0}};
      if (take_data) begin
        count_q <= count_left + {beat_bytes, 3'd0};
        ended_q <= beat_last;
      end else begin
        count_q <= count_left;
        // A descriptor or image beat where data is due ends the data as tlast would.
        if (open_q && beat_valid && beat_user)
          ended_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || tile_close)
      window_q <= '0;
    else if (take_data)
      window_q <= window_left | appended;
    else
      window_q <= window_left;
  end

  // TILE STATE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      open_q <= 1'b0;
      discard_q <= 1'b0;
    end else if (tile_close) begin
      open_q <= 1'b0;
      discard_q <= !ended_q && !(take_data && beat_last);
    end else begin
      if (tile_open)
        open_q <= 1'b1;
      if ((drop_data && beat_last) || (beat_valid && beat_user))
        discard_q <= 1'b0;
    end
  end

  // OUTPUTS
  assign side_valid = beat_valid && beat_user && !discard_q;
  assign side_data = beat_data;
  assign beat_pop = (side_valid && side_pop) || take_data || drop_data;
  assign window_bits = window_left[SPAN-1 -: WINDOW_LOOK];
  // A beat appended in this cycle counts, since a turn reads at most 26 bits and only the
  // first 13 of them before the append lands.
  assign window_ready = ended_q || count_left >= 8'(WINDOW_LOOK) || (take_data && count_left >= 8'(WINDOW_LOOK / 2));

endmodule
