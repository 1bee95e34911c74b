// Pair and zone sequencer
//
// Accepted beats are registered at the south edge and framed into lines by bf_first. The
// first line after reset or enable is pulse A and lines then alternate, while a line of the
// wrong length sets the frame error, drops the line after a bad pulse A, and never forwards
// a beat past the line length. Zone, zone end, set and last flag of the next beat are worked
// out ahead in registers, which have a whole sample period to settle between beats.
module pcu_sequencer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,

  input  logic [13:0]  line_length,
  input  logic [3:0]   zone_log2,
  input  logic [15:0]  zone_set,

  input  logic         accept,
  input  logic [127:0] bf_data,
  input  logic         bf_first,

  output logic         beat_valid,
  output logic [127:0] beat_sample,
  output logic         beat_phase,
  output logic [12:0]  beat_index,
  output logic [2:0]   beat_zone,
  output logic         beat_zone_end,
  output logic [1:0]   beat_set,
  output logic         beat_first,
  output logic         beat_last,
  output logic         frame_error
);

  typedef enum logic [1:0] {
    HUNT,
    PULSE_A,
    PULSE_B,
    DISCARD
  } line_state_t;

  // input register
  logic         held_valid;
  logic         held_first;
  logic [127:0] held_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    held_first <= bf_first;
    held_data <= bf_data;
  end

  // framing
  line_state_t state;
  line_state_t state_next;
  logic [13:0] count;
  logic        overrun;
  logic        line_full;
  logic        in_line;
  logic        forward;
  logic        error;

  assign in_line = (state == PULSE_A) | (state == PULSE_B);

  // bf_ready follows ENABLE one cycle late, so a beat can still be accepted in the
  // cycle after ENABLE falls. The line is abandoned only in a cycle that neither holds
  // nor accepts a beat, so that such a beat is processed like the ones before it.
  always_comb begin
    state_next = state;
    forward = 1'b0;
    error = 1'b0;
    if (!held_valid) begin
      if (!enable && !accept) begin
        state_next = HUNT;
      end
    end else if (held_first) begin
      case (state)
        HUNT: begin
          state_next = PULSE_A;
        end
        PULSE_A: begin
          if (line_full && !overrun) begin
            state_next = PULSE_B;
          end else begin
            state_next = DISCARD;
          end
          error = !line_full;
        end
        PULSE_B: begin
          state_next = PULSE_A;
          error = !line_full;
        end
        default: begin
          state_next = PULSE_A;
        end
      endcase
      forward = state_next != DISCARD;
    end else if (in_line) begin
      forward = !line_full;
      error = line_full & !overrun;
    end
  end

  // line settings, latched at the start of every pulse-A line
  logic [13:0] length_latched;
  logic [3:0]  log2_latched;
  logic [15:0] set_latched;
  logic        start_a;

  assign start_a = held_valid & held_first & (state_next == PULSE_A);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= HUNT;
      count <= '0;
      overrun <= 1'b0;
      length_latched <= 14'd8192;
      log2_latched <= 4'd10;
      set_latched <= 16'hFA50;
    end else begin
      state <= state_next;
      if (held_valid && held_first) begin
        count <= 14'd1;
        overrun <= 1'b0;
      end else if (forward) begin
        count <= count + 14'd1;
      end else if (error) begin
        overrun <= 1'b1;
      end
      if (start_a) begin
        length_latched <= line_length;
        log2_latched <= zone_log2;
        set_latched <= zone_set;
      end
    end
  end

  // next-beat lookahead
  logic [12:0] zone_raw;
  logic [12:0] zone_mask;
  logic [13:0] last_index;
  logic [2:0]  zone;
  logic        at_last;
  logic        zone_boundary;
  logic [2:0]  next_zone;
  logic        next_zone_end;
  logic [1:0]  next_set;
  logic        next_last;

  assign zone_raw = count[12:0] >> log2_latched;
  assign zone_mask = ~(13'h1FFF << log2_latched);
  assign last_index = length_latched - 14'd1;
  assign zone = (zone_raw > 13'd7) ? 3'd7 : zone_raw[2:0];
  assign at_last = count == last_index;
  assign zone_boundary = (zone_raw < 13'd7) & ((count[12:0] & zone_mask) == zone_mask);

  always_ff @(posedge clk) begin
    next_zone <= zone;
    next_zone_end <= at_last | zone_boundary;
    next_set <= set_latched[{zone, 1'b0} +: 2];
    next_last <= at_last;
    line_full <= count == length_latched;
  end

  // forwarded beat
  logic [1:0] first_set;

  assign first_set = (state_next == PULSE_A) ? zone_set[1:0] : set_latched[1:0];

  assign beat_valid = forward;
  assign beat_sample = held_data;
  assign beat_phase = state_next == PULSE_B;
  assign beat_first = held_first;
  assign beat_index = held_first ? 13'd0 : count[12:0];
  assign beat_zone = held_first ? 3'd0 : next_zone;
  assign beat_zone_end = !held_first & next_zone_end;
  assign beat_set = held_first ? first_set : next_set;
  assign beat_last = !held_first & next_last;
  assign frame_error = error;

endmodule
