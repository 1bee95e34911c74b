// Bit-exact transaction model of the line slice and the top
package pcu_model_pkg;

  import pcu_pkg::*;

  typedef struct packed {
    bit [63:0] data;
    bit [1:0] pair;
    bit first;
    bit last;
  } env_beat_t;

  localparam int FILTER_TAPS = TAPS * LANES;
  localparam int LINE_MAX = 8192;

  // sequencer states
  localparam int SEQ_WAIT = 0;
  localparam int SEQ_LINE = 1;
  localparam int SEQ_DISCARD = 2;

  function automatic shortint sat16(longint value);
    if (value > 32767)
      return 16'sh7fff;
    if (value < -32768)
      return 16'sh8000;
    return shortint'(value);
  endfunction

  // out = sat16((y + r) >>> shift) with r = 2^(shift-1)
  function automatic shortint round_shift(longint value, bit [4:0] shift);
    longint rounded;
    rounded = value;
    if (shift != 0)
      rounded = rounded + (longint'(1) <<< (shift - 1));
    return sat16(rounded >>> shift);
  endfunction

  class pcu_slice_model;

    // line store of pulse A, packed eight samples to a word
    shortint line_store[LINE_MAX];
    shortint pack_word[8];

    // leakage scale per zone
    shortint k[8];
    bit sat_seen;
    longint sum_sd;
    longint sum_dd;

    // history of the current pulse-B line, indexed by sample index
    shortint hist_fund[LINE_MAX];
    shortint hist_harm[LINE_MAX];

    // coefficients [stream][set][row][field]; stream 0 fundamental, 1 harmonic
    shortint coef[2][4][16][12];
    shortint staging[12];

    bit [4:0] line_shift_fund;
    bit [4:0] line_shift_harm;

    // values of the last pulse-B sample, for checks of cancel and history
    int last_s;
    int last_d;
    int last_s_cancel;
    shortint last_fund;
    shortint last_harm;

    function new();
      foreach (line_store[i])
        line_store[i] = 0;
      foreach (coef[s, c, r, f])
        coef[s][c][r][f] = 0;
      reset();
    endfunction

    // Core reset clears the scales, the line state and the staging row. The line
    // store and the coefficients are memories, so they are kept.
    function void reset();
      foreach (k[i])
        k[i] = 0;
      foreach (pack_word[i])
        pack_word[i] = 0;
      foreach (staging[i])
        staging[i] = 0;
      sat_seen = 0;
      sum_sd = 0;
      sum_dd = 0;
      foreach (hist_fund[i]) begin
        hist_fund[i] = 0;
        hist_harm[i] = 0;
      end
      line_shift_fund = 0;
      line_shift_harm = 0;
      last_s = 0;
      last_d = 0;
      last_s_cancel = 0;
      last_fund = 0;
      last_harm = 0;
    endfunction

    function void coef_word(bit stream, bit [1:0] set, bit [3:0] row, bit [2:0] word, bit [31:0] data);
      if (word > 5)
        return;
      staging[2 * word] = shortint'(data[15:0]);
      staging[2 * word + 1] = shortint'(data[31:16]);
      if (word == 5) begin
        for (int l = 0; l < 12; l++)
          coef[stream][set][row][l] = (l < LANES) ? staging[l] : shortint'(0);
      end
    endfunction

    // tap t = 12*l + j is field l of row j
    function shortint tap(bit stream, bit [1:0] set, int t);
      return coef[stream][set][t % TAPS][t / TAPS];
    endfunction

    // scale fit at a zone end
    function void fit(int zone);
      longint unsigned magnitude;
      longint unsigned quotient;
      if (sum_dd == 0)
        return;
      magnitude = (sum_sd < 0) ? longint'(-sum_sd) : longint'(sum_sd);
      quotient = (magnitude << 14) / longint'(sum_dd);
      if (sum_sd >= 0) begin
        if (quotient > 32767) begin
          k[zone] = 16'sh7fff;
          sat_seen = 1;
        end else begin
          k[zone] = shortint'(quotient);
        end
      end else begin
        if (quotient > 32768) begin
          k[zone] = 16'sh8000;
          sat_seen = 1;
        end else begin
          k[zone] = shortint'(-longint'(quotient));
        end
      end
    endfunction

    function longint filter(bit stream, bit [1:0] set, int index);
      longint acc;
      acc = 0;
      for (int t = 0; t < FILTER_TAPS; t++) begin
        if (index - t < 0)
          break;
        if (stream)
          acc += longint'(int'(tap(stream, set, t)) * int'(hist_harm[index - t]));
        else
          acc += longint'(int'(tap(stream, set, t)) * int'(hist_fund[index - t]));
      end
      return acc;
    endfunction

    function bit sample(bit phase, bit [12:0] index, bit [2:0] zone, bit zone_end, bit [1:0] set, bit first,
                        bit last, shortint x, bit [4:0] shift_fund, bit [4:0] shift_harm,
                        output bit [31:0] data, output bit out_first, output bit out_last);
      int a;
      int s;
      int d;
      longint cancel;
      int s_cancel;
      shortint fund_out;
      shortint harm_out;

      data = 0;
      out_first = 0;
      out_last = 0;

      // pulse A: store
      if (!phase) begin
        pack_word[index % 8] = x;
        if (index % 8 == 7 || last) begin
          for (int i = 0; i < 8; i++)
            line_store[{index[12:3], 3'(i)}] = pack_word[i];
        end
        return 0;
      end

      // pulse B: line start
      if (first) begin
        line_shift_fund = shift_fund;
        line_shift_harm = shift_harm;
        sum_sd = 0;
        sum_dd = 0;
      end

      // pair combine
      a = line_store[index];
      s = a + int'(x);
      d = a - int'(x);

      // correlation and fit
      sum_sd += longint'(s) * longint'(d);
      sum_dd += longint'(d) * longint'(d);

      // leakage cancel with the scale of the previous pairs
      cancel = (longint'(k[zone]) * longint'(d) + 8192) >>> 14;
      s_cancel = s - int'(cancel);

      if (zone_end) begin
        fit(zone);
        sum_sd = 0;
        sum_dd = 0;
      end

      // history values
      hist_harm[index] = sat16((longint'(s_cancel) + 1) >>> 1);
      hist_fund[index] = sat16((longint'(d) + 1) >>> 1);

      last_s = s;
      last_d = d;
      last_s_cancel = s_cancel;
      last_fund = hist_fund[index];
      last_harm = hist_harm[index];

      // both filters and output
      fund_out = round_shift(filter(0, set, index), line_shift_fund);
      harm_out = round_shift(filter(1, set, index), line_shift_harm);
      data = {harm_out, fund_out};
      out_first = first;
      out_last = last;
      return 1;
    endfunction

    function bit scale_sat_seen();
      bit seen;
      seen = sat_seen;
      sat_seen = 0;
      return seen;
    endfunction

    function shortint scale(int zone);
      return k[zone];
    endfunction

  endclass

  class pcu_top_model;

    pcu_slice_model slices[SLICES];

    // registers
    bit enable;
    bit frame_error;
    bit [7:0] scale_sat;
    bit [13:0] line_length;
    bit [3:0] zone_log2;
    bit [15:0] zone_set;
    bit [4:0] shift_fund;
    bit [4:0] shift_harm;
    bit [2:0] coef_word_addr;
    bit [3:0] coef_row_addr;
    bit [1:0] coef_set_addr;
    bit coef_stream_addr;

    // sequencer
    int state;
    bit phase;
    int count;
    bit long_seen;
    int pair_length;
    int pair_zone_log2;
    bit [15:0] pair_zone_set;

    function new();
      foreach (slices[i])
        slices[i] = new();
      reset();
    endfunction

    function void reset();
      enable = 0;
      frame_error = 0;
      scale_sat = 0;
      line_length = 14'd8192;
      zone_log2 = 4'd10;
      zone_set = 16'hfa50;
      shift_fund = 5'd15;
      shift_harm = 5'd15;
      coef_word_addr = 0;
      coef_row_addr = 0;
      coef_set_addr = 0;
      coef_stream_addr = 0;
      state = SEQ_WAIT;
      phase = 0;
      count = 0;
      long_seen = 0;
      pair_length = 8192;
      pair_zone_log2 = 10;
      pair_zone_set = 16'hfa50;
      foreach (slices[i])
        slices[i].reset();
    endfunction

    function void step_coef_addr();
      if (coef_word_addr >= 5) begin
        coef_word_addr = 0;
        if (coef_row_addr >= 11) begin
          coef_row_addr = 0;
          {coef_stream_addr, coef_set_addr} = {coef_stream_addr, coef_set_addr} + 3'd1;
        end else begin
          coef_row_addr = coef_row_addr + 4'd1;
        end
      end else begin
        coef_word_addr = coef_word_addr + 3'd1;
      end
    endfunction

    function void reg_write(bit [15:0] addr, bit [31:0] data);
      case ({addr[15:2], 2'b00})
        // The bench hands a write over at its acknowledge, which comes long after
        // bf_ready has fallen, so every beat taken under the old ENABLE is already in
        // and the open line is abandoned after it
        ADDR_CTRL: begin
          enable = data[0];
          if (!enable)
            state = SEQ_WAIT;
        end
        ADDR_STATUS: begin
          if (data[0])
            frame_error = 0;
          scale_sat = scale_sat & ~data[15:8];
        end
        ADDR_LINE_LENGTH: begin
          if (data[13:0] < 64)
            line_length = 14'd64;
          else if (data[13:0] > 8192)
            line_length = 14'd8192;
          else
            line_length = data[13:0];
        end
        ADDR_ZONE_LOG2: begin
          if (data[3:0] < 4)
            zone_log2 = 4'd4;
          else if (data[3:0] > 10)
            zone_log2 = 4'd10;
          else
            zone_log2 = data[3:0];
        end
        ADDR_ZONE_SET:
          zone_set = data[15:0];
        ADDR_SHIFT: begin
          shift_fund = data[4:0];
          shift_harm = data[12:8];
        end
        ADDR_COEF_ADDR: begin
          coef_word_addr = data[2:0];
          coef_row_addr = data[6:3];
          coef_set_addr = data[8:7];
          coef_stream_addr = data[9];
        end
        ADDR_COEF_DATA: begin
          foreach (slices[i])
            slices[i].coef_word(coef_stream_addr, coef_set_addr, coef_row_addr, coef_word_addr, data);
          step_coef_addr();
        end
        default: ;
      endcase
    endfunction

    function bit [31:0] reg_read(bit [15:0] addr);
      case ({addr[15:2], 2'b00})
        ADDR_CTRL: return {31'd0, enable};
        ADDR_STATUS: return {16'd0, scale_sat, 7'd0, frame_error};
        ADDR_LINE_LENGTH: return {18'd0, line_length};
        ADDR_ZONE_LOG2: return {28'd0, zone_log2};
        ADDR_ZONE_SET: return {16'd0, zone_set};
        ADDR_SHIFT: return {19'd0, shift_harm, 3'd0, shift_fund};
        ADDR_COEF_ADDR: return {22'd0, coef_stream_addr, coef_set_addr, coef_row_addr, coef_word_addr};
        default: return 32'd0;
      endcase
    endfunction

    function void start_line(bit line_phase);
      if (!line_phase) begin
        pair_length = int'(line_length);
        pair_zone_log2 = int'(zone_log2);
        pair_zone_set = zone_set;
      end
      state = SEQ_LINE;
      phase = line_phase;
      count = 0;
      long_seen = 0;
    endfunction

    // zone, zone end and set of a sample index
    function bit [2:0] zone_of(int index);
      return ((index >> pair_zone_log2) > 7) ? 3'd7 : 3'(index >> pair_zone_log2);
    endfunction

    function bit zone_end_of(int index);
      int zone_mask;
      zone_mask = (1 << pair_zone_log2) - 1;
      return (index == pair_length - 1) || (zone_of(index) < 7 && (index & zone_mask) == zone_mask);
    endfunction

    function bit [1:0] set_of(int index);
      return pair_zone_set[2 * zone_of(index) +: 2];
    endfunction

    function void forward(bit [127:0] data, ref env_beat_t beats[$]);
      bit [2:0] zone;
      bit zone_end;
      bit [1:0] set;
      bit first;
      bit last;
      bit [31:0] out_data[SLICES];
      bit out_first;
      bit out_last;
      bit has_output;
      env_beat_t beat;

      zone = zone_of(count);
      zone_end = zone_end_of(count);
      set = set_of(count);
      first = (count == 0);
      last = (count == pair_length - 1);
      has_output = 0;
      foreach (slices[i]) begin
        has_output = slices[i].sample(phase, 13'(count), zone, zone_end, set, first, last,
                                      shortint'(data[16 * i +: 16]), shift_fund, shift_harm,
                                      out_data[i], out_first, out_last);
        if (slices[i].scale_sat_seen())
          scale_sat[i] = 1;
      end

      if (has_output) begin
        for (int p = 0; p < 4; p++) begin
          beat.data = {out_data[2 * p + 1], out_data[2 * p]};
          beat.pair = 2'(p);
          beat.first = out_first;
          beat.last = out_last;
          beats.push_back(beat);
        end
      end
    endfunction

    // Every beat that the handshake takes is processed, and ENABLE is not looked at here.
    // bf_ready follows ENABLE a cycle late, and the bench hands a write over only at its
    // acknowledge, so ENABLE in the model can read either value around a beat.
    function void bf_beat(bit [127:0] data, bit first, ref env_beat_t beats[$]);
      // line framing
      if (first) begin
        case (state)
          SEQ_LINE: begin
            if (count < pair_length) begin
              frame_error = 1;
              if (!phase)
                state = SEQ_DISCARD;
              else
                start_line(0);
            end else if (!phase) begin
              if (long_seen)
                state = SEQ_DISCARD;
              else
                start_line(1);
            end else begin
              start_line(0);
            end
          end
          default:
            start_line(0);
        endcase
      end

      if (state != SEQ_LINE)
        return;

      // forward or drop
      if (count < pair_length) begin
        forward(data, beats);
      end else if (count == pair_length) begin
        frame_error = 1;
        long_seen = 1;
      end
      if (count <= pair_length)
        count++;
    endfunction

  endclass

endpackage
