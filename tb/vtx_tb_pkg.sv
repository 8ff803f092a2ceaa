`timescale 1ns/1ps

package vtx_tb_pkg;

  // FORMAT
  localparam int LINK_COUNT     = 4;
  localparam int LINE_PIXELS    = 1024;
  localparam int LINE_LIMIT     = 768;
  localparam int HEADER_BYTES   = 24;
  localparam int VIDEO_PAYLOAD  = 1536;
  localparam int ANC_PAYLOAD    = 128;
  localparam int VIDEO_BODY     = HEADER_BYTES + VIDEO_PAYLOAD + 4;   // header, payload and CRC
  localparam int ANC_BODY       = HEADER_BYTES + ANC_PAYLOAD + 4;
  localparam int CREDIT_LIMIT   = 4;
  localparam int MIN_FILL_SETS  = 6;
  localparam int MAX_ERRORS     = 25;

  // REPORTING
  bit    verbose = 1'b0;
  int    errors = 0;
  string first_error = "";

  function automatic void fail(string text);
    if (errors == 0) begin
      first_error = text;
    end
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %0.1f ns: %s", $realtime, text);
    end
  endfunction

  function automatic void note(string text);
    $display("%0.1f ns: %s", $realtime, text);
  endfunction

  // PIXEL PATTERN
  // Shared with the reference model, so it must not change.
  function automatic logic [23:0] pixel_value(int unsigned container, int unsigned line, int unsigned pixel);
    logic [31:0] sum;
    logic [31:0] product;
    sum     = container * 7 + line * 1031 + pixel * 13;
    product = sum * 32'h9E3779B1;
    return product[31:8];
  endfunction

  // CRC-32 AS IN ZLIB
  function automatic logic [31:0] crc_update(logic [31:0] crc, byte unsigned value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      next = next[0] ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    end
    return next;
  endfunction

  // RUNNING DISPARITY
  // A byte flips the running disparity when exactly one of its two sub-blocks is unbalanced.
  function automatic bit disparity_flips(byte unsigned value, bit k);
    logic [4:0] x;
    logic [2:0] y;
    bit         six;
    bit         four;
    if (k) begin
      return 1'b1;
    end
    x    = value[4:0];
    y    = value[7:5];
    six  = x inside {5'd0, 5'd1, 5'd2, 5'd4, 5'd8, 5'd15, 5'd16, 5'd23, 5'd24, 5'd27, 5'd29, 5'd30, 5'd31};
    four = y inside {3'd0, 3'd4, 3'd7};
    return six ^ four;
  endfunction

  // LINE RECORDS
  class line_entry;
    int unsigned container;
    int unsigned line;
    bit          keyed;
    bit          anc;
    int unsigned pattern_container;
    int unsigned pattern_line;
    int          pixels;
    int          seq;
    bit          optional;           // may be lost to a reset
    bit          droppable;          // may be dropped for want of a bank
    bit          overflow_allowed;   // pixel FIFO may overflow on this line
    int          group;              // numbering unknown when >= 0
    int          index;
    bit          strict;             // numbered consecutively with the other strict members
    int          downs_at_write;
    realtime     written_at;
    int          copies[2];
    realtime     copy_time[2];
    int          copy_link[2];
    int          copy_downs[2];
    bit          copy_stalled[2];
    int          overflow_position;
    bit          anc_mandatory;
    logic [63:0] anc_expected[4];
    logic [63:0] anc_mask[4];
    logic [63:0] anc_seen[4];
    bit          anc_forbidden;      // bank 8 was still held, so no ancillary frame may come
    bit          overflow_seen;
  endclass

  line_entry entries[$];
  line_entry by_key[longint];
  line_entry retired_by_key[longint];   // lines from before the last chip or datapath reset
  int        next_seq = 0;

  function automatic longint make_key(bit anc, int unsigned container, int unsigned line);
    return {15'd0, anc, container, line[15:0]};
  endfunction

  function automatic line_entry new_entry(bit anc, int unsigned container, int unsigned line,
                                          int pixels, realtime written_at);
    line_entry entry;
    entry                   = new();
    entry.anc               = anc;
    entry.container         = container;
    entry.line              = line;
    entry.pattern_container = container;
    entry.pattern_line      = line;
    entry.pixels            = pixels;
    entry.keyed             = 1'b1;
    entry.group             = -1;
    entry.downs_at_write    = global_downs;
    entry.written_at        = written_at;
    entry.optional          = 1'b0;
    entry.droppable         = 1'b0;
    entry.overflow_allowed  = 1'b0;
    entry.index             = 0;
    entry.strict            = 1'b0;
    entry.overflow_position = 0;
    entry.anc_mandatory     = 1'b0;
    entry.anc_forbidden     = 1'b0;
    entry.overflow_seen     = 1'b0;
    for (int frame = 0; frame < 2; frame++) begin
      entry.copies[frame]       = 0;
      entry.copy_time[frame]    = 0.0;
      entry.copy_link[frame]    = -1;
      entry.copy_downs[frame]   = 0;
      entry.copy_stalled[frame] = 1'b0;
    end
    for (int word = 0; word < 4; word++) begin
      entry.anc_expected[word] = 64'd0;
      entry.anc_mask[word]     = 64'd0;
      entry.anc_seen[word]     = 64'd0;
    end
    next_seq += 2;
    entry.seq               = anc ? next_seq - 1 : next_seq;
    entries.push_back(entry);
    return entry;
  endfunction

  // An entry with a known number replaces an older one of the same number, which must be settled.
  function automatic void add_key(line_entry entry);
    longint key;
    key = make_key(entry.anc, entry.container, entry.line);
    if (by_key.exists(key)) begin
      settle_entry(by_key[key], 1'b0);
    end
    by_key[key] = entry;
  endfunction

  // LINK STATE
  int      link_downs[LINK_COUNT] = '{default: 0};       // down events the testbench caused on each link
  int      global_downs = 0;
  bit      stalled[LINK_COUNT] = '{default: 0};          // receiver is withholding credit
  bit      aborts_allowed[LINK_COUNT] = '{default: 0};
  int      max_seq[LINK_COUNT] = '{default: 0};
  bit      expect_frame1[LINK_COUNT] = '{default: 0};
  longint  frame1_key[LINK_COUNT] = '{default: 0};
  int      frame1_downs[LINK_COUNT] = '{default: 0};
  int      frames_seen[LINK_COUNT] = '{default: 0};
  int      anc_seen_count = 0;
  realtime line_done[$];
  bit      anc_model_valid = 0;
  bit      anc_check_credit_errors = 0;
  logic [63:0] last_anc_words[4] = '{default: 0};
  int      last_anc_container = 0;
  int      last_anc_seq = 0;
  int      anc_containers_seen[int];     // containers-started field by container

  // RECEIVER COUNTS
  int      rx_lr_count[LINK_COUNT] = '{default: 0};      // LR runs started
  int      rx_up_count[LINK_COUNT] = '{default: 0};      // LR runs ended by IDLE, so the link left its quiet time
  realtime rx_up_at[LINK_COUNT] = '{default: 0};         // end of the last such LR run
  int      rx_sof_count[LINK_COUNT] = '{default: 0};
  int      rx_video_count[LINK_COUNT] = '{default: 0};   // SOFn3 only
  int      rx_abort_count[LINK_COUNT] = '{default: 0};
  int      rx_outstanding[LINK_COUNT] = '{default: 0};
  realtime rx_lr_start[LINK_COUNT] = '{default: 0};
  realtime rx_last_sof[LINK_COUNT] = '{default: 0};
  realtime rx_last_eof[LINK_COUNT] = '{default: 0};
  realtime rx_last_abort[LINK_COUNT] = '{default: 0};
  int      pixel_resets = 0;                 // resets that cut a line being driven
  realtime credit_at_lr_until[LINK_COUNT] = '{default: 0.0};  // send a credit at each LR start before then
  realtime credit_pulse_ns = 21.0;                         // shortest credit pulse, high and low

  function automatic void link_down_event(int link);
    link_downs[link]++;
    global_downs++;
    aborts_allowed[link] = 1'b1;
  endfunction

  function automatic void all_links_down_event();
    for (int link = 0; link < LINK_COUNT; link++) begin
      link_down_event(link);
    end
  endfunction

  // REGISTER HISTORY
  // Header fields are built at issue, so a frame may carry any value in force since its line was written.
  realtime user_times[$];
  int      user_values[$];
  realtime timeout_times[$];
  int      timeout_values[$];

  function automatic void set_user(int value);
    user_times.push_back($realtime);
    user_values.push_back(value);
  endfunction

  function automatic void set_timeout(int value);
    timeout_times.push_back($realtime);
    timeout_values.push_back(value);
  endfunction

  function automatic bit value_in_force(ref realtime times[$], ref int values[$], input realtime since, input int value);
    int first;
    first = 0;
    for (int i = 0; i < times.size(); i++) begin
      if (times[i] <= since) begin
        first = i;
      end
    end
    for (int i = first; i < times.size(); i++) begin
      if (values[i] == value) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // STATUS MODEL
  // Counters as the ancillary frame must show them, kept by the scenario where it can predict them.
  int          model_lines_written = 0;
  int          model_lines_dropped = 0;
  int          model_short = 0;
  int          model_long = 0;
  int          model_overflow = 0;
  int          model_good_config = 0;
  int          model_bad_config = 0;
  int          model_reissued = 0;
  int          model_link_down = 0;
  int          model_credit_errors = 0;
  logic [7:0]  model_flags = 8'd0;
  logic [3:0]  model_up_mask = 4'd0;

  // FRAMES SENT
  // Frames that ended on the links since the last chip or datapath reset, which bound the frames-sent count.
  realtime count_since = 0.0;
  realtime good_frame_ends[$];
  int      frames_ended = 0;

  function automatic void frame_ended(bit good);
    frames_ended++;
    if (good) begin
      good_frame_ends.push_back($realtime);
    end
  endfunction

  // A frame is counted when its CRC word enters the link FIFO. So every frame that ended whole before the
  // container's first pixel is counted, and the count holds no frame that has not ended by the time the
  // snapshot's own ancillary frame ends. Frames ending in the first 2 us after a reset are left out of the
  // lower bound, because they may have been counted before it.
  function automatic void check_frames_sent(string name, logic [15:0] sent, realtime line_start);
    int least;
    least = 0;
    foreach (good_frame_ends[i]) begin
      if (good_frame_ends[i] > count_since + 2000.0 && good_frame_ends[i] < line_start) begin
        least++;
      end
    end
    if (int'(sent) < least || int'(sent) > frames_ended) begin
      fail($sformatf("%s: frames sent %0d, but %0d frames ended before the container and %0d by now", name,
                     sent, least, frames_ended));
    end
  endfunction

  function automatic void clear_model();
    count_since         = $realtime;
    frames_ended        = 0;
    good_frame_ends.delete();
    model_lines_written = 0;
    model_lines_dropped = 0;
    model_short         = 0;
    model_long          = 0;
    model_overflow      = 0;
    model_good_config   = 0;
    model_bad_config    = 0;
    model_reissued      = 0;
    model_link_down     = 0;
    model_credit_errors = 0;
    model_flags         = 8'd0;
  endfunction

  function automatic void fill_anc_expectation(line_entry entry);
    for (int word = 0; word < 4; word++) begin
      entry.anc_expected[word] = 64'd0;
      entry.anc_mask[word]     = 64'd0;
    end
    entry.anc_mask[3] = 64'hFFFF_FF00_0000_F000;   // zero fields of word 3
    if (anc_model_valid) begin
      entry.anc_expected[0] = {model_long[15:0], model_short[15:0], model_lines_dropped[15:0], model_lines_written[15:0]};
      entry.anc_expected[1] = {model_reissued[15:0], model_bad_config[15:0], model_good_config[15:0], model_overflow[15:0]};
      entry.anc_expected[2] = {32'd0, model_credit_errors[15:0], model_link_down[15:0]};
      entry.anc_expected[3] = {52'd0, model_up_mask, model_flags};
      entry.anc_mask[0]     = 64'hFFFF_FFFF_FFFF_FFFF;
      entry.anc_mask[1]     = 64'hFFFF_FFFF_FFFF_FFFF;
      entry.anc_mask[2]     = 64'h0000_0000_FFFF_FFFF;
      entry.anc_mask[3]     = 64'hFFFF_FF00_0000_FFFF;
    end else if (anc_check_credit_errors) begin
      entry.anc_expected[2] = {32'd0, model_credit_errors[15:0], 16'd0};
      entry.anc_mask[2]     = 64'h0000_0000_FFFF_0000;
    end
  endfunction

  // FRAME BUFFERS
  // Each receiver collects a frame body (header, payload, CRC) here before the checks read it.
  byte unsigned frame_buffer[LINK_COUNT][1600] = '{default: '{default: 8'd0}};

  function automatic logic [31:0] field(int link, int first, int bytes);
    logic [31:0] value;
    value = 32'd0;
    for (int i = bytes - 1; i >= 0; i--) begin
      value = (value << 8) | 32'(frame_buffer[link][first + i]);
    end
    return value;
  endfunction

  function automatic logic [63:0] payload_word(int link, int word);
    logic [63:0] value;
    value = 64'd0;
    for (int i = 7; i >= 0; i--) begin
      value = (value << 8) | 64'(frame_buffer[link][HEADER_BYTES + 8 * word + i]);
    end
    return value;
  endfunction

  function automatic logic [63:0] line_word(line_entry entry, int word);
    logic [63:0] value;
    int          position;
    int          pixel;
    logic [23:0] colour;
    value = 64'd0;
    for (int i = 7; i >= 0; i--) begin
      position = 8 * word + i;
      pixel    = position / 3;
      colour   = pixel_value(entry.pattern_container, entry.pattern_line, pixel);
      value    = value << 8;
      if (pixel < entry.pixels && pixel < LINE_PIXELS) begin
        value[7:0] = colour[8 * (position % 3) +: 8];
      end
    end
    return value;
  endfunction

  // Exact payload, or with pixel FIFO overflow an in-order subset of the line's words and zero after.
  function automatic string payload_mismatch(int link, line_entry entry, int frame, bit overflowed);
    logic [63:0] got;
    logic [63:0] want;
    logic [63:0] words[384];
    int          position;
    bit          tail;
    if (!overflowed) begin
      for (int word = 0; word < 192; word++) begin
        got  = payload_word(link, word);
        want = line_word(entry, 192 * frame + word);
        if (got !== want) begin
          return $sformatf("payload word %0d is %016h, expected %016h", 192 * frame + word, got, want);
        end
      end
      return "";
    end
    for (int word = 0; word < 384; word++) begin
      words[word] = line_word(entry, word);
    end
    position = (frame == 0) ? 0 : entry.overflow_position;
    tail     = 1'b0;
    for (int word = 0; word < 192; word++) begin
      got = payload_word(link, word);
      if (got == 64'd0) begin
        tail = 1'b1;
      end else if (tail) begin
        return $sformatf("overflowed line has data in word %0d after its zero padding", 192 * frame + word);
      end else begin
        while (position < 384 && words[position] != got) begin
          position++;
        end
        if (position >= 384) begin
          return $sformatf("overflowed line word %0d (%016h) is not a later word of the line", 192 * frame + word, got);
        end
        position++;
      end
    end
    entry.overflow_position = position;
    return "";
  endfunction

  // FLOATING ENTRIES
  // After a part reset the chip's numbering of the next lines is not known in advance. Those lines are
  // matched by content and must be numbered consistently with each other.
  function automatic bit group_allows(line_entry entry, int unsigned container, int unsigned line);
    foreach (entries[i]) begin
      if (entries[i] != entry && entries[i].group == entry.group && entries[i].keyed) begin
        if (entries[i].container != container) begin
          return 1'b0;
        end
        if ((entries[i].index < entry.index) != (entries[i].line < line)) begin
          return 1'b0;
        end
        if (entries[i].strict && entry.strict &&
            int'(line) - int'(entries[i].line) != entry.index - entries[i].index) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  function automatic line_entry bind_floating(int link, int unsigned container, int unsigned line, int frame);
    foreach (entries[i]) begin
      if (entries[i].group >= 0 && !entries[i].keyed && frame == 0 &&
          payload_word(link, 0) == line_word(entries[i], 0) &&
          group_allows(entries[i], container, line)) begin
        entries[i].container = container;
        entries[i].line      = line;
        entries[i].keyed     = 1'b1;
        add_key(entries[i]);
        note($sformatf("line driven as pattern (%0d, %0d) numbered (%0d, %0d) by the chip",
                       entries[i].pattern_container, entries[i].pattern_line, container, line));
        return entries[i];
      end
    end
    return null;
  endfunction

  // FRAME COPIES FOR THE REFERENCE MODEL
  bit           capture_enable = 0;
  int           captured_count = 0;
  int           captured_link[16]      = '{default: 0};
  int unsigned  captured_container[16] = '{default: 0};
  int unsigned  captured_line[16]      = '{default: 0};
  int           captured_frame[16]     = '{default: 0};
  byte unsigned captured_body[16][VIDEO_BODY] = '{default: '{default: 8'd0}};

  // FRAME CHECKS
  function automatic void check_frame(int link, int length, bit sof_init, int eof_kind);
    logic [31:0] crc;
    logic [31:0] sent_crc;
    logic [7:0]  flags;
    int unsigned container;
    int unsigned line;
    int          frame;
    bit          anc;
    longint      key;
    line_entry   entry = null;
    string       problem;
    bit          overflowed;
    logic [7:0]  expected_flags;
    logic [7:0]  flag_mask;
    string       name;

    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < length - 4; i++) begin
      crc = crc_update(crc, frame_buffer[link][i]);
    end
    crc      = ~crc;
    sent_crc = field(link, length - 4, 4);
    if (sent_crc !== crc) begin
      fail($sformatf("link %0d: CRC %08h, expected %08h", link, sent_crc, crc));
      return;
    end

    // HEADER
    flags     = frame_buffer[link][3];
    container = field(link, 4, 4);
    line      = field(link, 8, 2);
    anc       = flags[1];
    frame     = flags[0];
    name      = $sformatf("link %0d %s frame (container %0d, line %0d, frame %0d)", link,
                          anc ? "ancillary" : "video", container, line, frame);
    frames_seen[link]++;
    if (verbose) begin
      note($sformatf("%s received", name));
    end
    if (frame_buffer[link][0] != 8'h44 || frame_buffer[link][1] != 8'h61) begin
      fail($sformatf("%s: R_CTL/TYPE %02h %02h", name, frame_buffer[link][0], frame_buffer[link][1]));
    end
    if (flags[7:5] != 3'd0) begin
      fail($sformatf("%s: flags %02h", name, flags));
    end
    if (anc != sof_init) begin
      fail($sformatf("%s: SOF%s3 with ancillary flag %0d", name, sof_init ? "i" : "n", anc));
    end
    if (field(link, 10, 1) != link || field(link, 11, 1) != 0) begin
      fail($sformatf("%s: link field %0d, reserved %0d", name, field(link, 10, 1), field(link, 11, 1)));
    end
    if (field(link, 16, 2) != 0 || field(link, 20, 4) != 0) begin
      fail($sformatf("%s: reserved header bytes not zero", name));
    end
    if (field(link, 18, 2) != (anc ? ANC_PAYLOAD : VIDEO_PAYLOAD)) begin
      fail($sformatf("%s: payload size field %0d", name, field(link, 18, 2)));
    end
    if (anc && (line != 0 || frame != 0 || flags[4:2] != 3'd0 || field(link, 12, 4) != 0)) begin
      fail($sformatf("%s: ancillary header flags %02h offset %0d", name, flags, field(link, 12, 4)));
    end
    if (!anc && field(link, 12, 4) != line * 3072 + frame * 1536) begin
      fail($sformatf("%s: object offset %0d", name, field(link, 12, 4)));
    end
    if (line >= LINE_LIMIT) begin
      fail($sformatf("%s: line number out of range", name));
      return;
    end
    if (eof_kind != ((!anc && line == LINE_LIMIT - 1 && frame == 1) ? 1 : 0)) begin
      fail($sformatf("%s: ended by EOF%s", name, (eof_kind == 1) ? "t" : "n"));
    end

    // LINE LOOKUP
    key = make_key(anc, container, line);
    if (by_key.exists(key)) begin
      entry = by_key[key];
    end else if (!anc) begin
      entry = bind_floating(link, container, line, frame);
    end
    if (entry == null && retired_by_key.exists(key)) begin
      entry = retired_by_key[key];
    end
    if (entry == null) begin
      fail($sformatf("%s: no such %s was written", name, anc ? "container" : "line"));
      expect_frame1[link] = 1'b0;
      return;
    end
    if (!value_in_force(user_times, user_values, entry.written_at - 1000.0, frame_buffer[link][2])) begin
      fail($sformatf("%s: user field %02h", name, frame_buffer[link][2]));
    end

    // ORDER ON THE LINK
    if (frame == 1) begin
      if (!expect_frame1[link] || frame1_key[link] != key) begin
        fail($sformatf("%s: frame 1 does not follow frame 0 of its line", name));
      end
      expect_frame1[link] = 1'b0;
    end else begin
      if (expect_frame1[link] && frame1_downs[link] == link_downs[link]) begin
        fail($sformatf("%s: frame 1 of the previous line is missing", name));
      end
      expect_frame1[link] = !anc;
      frame1_key[link]    = key;
      frame1_downs[link]  = link_downs[link];
    end
    if (frame == 0 && entry.seq < max_seq[link] && entry.copies[0] == 0 && global_downs == entry.downs_at_write) begin
      fail($sformatf("%s: arrives after a later line on the same link with no reissue", name));
    end
    if (frame == 0 && entry.seq > max_seq[link]) begin
      max_seq[link] = entry.seq;
    end

    // COPIES
    if (entry.copies[frame] > 0) begin
      if (!entry.copy_stalled[frame] && link_downs[entry.copy_link[frame]] == entry.copy_downs[frame]) begin
        fail($sformatf("%s: second copy, first on link %0d, and that link was never taken down",
                       name, entry.copy_link[frame]));
      end
    end else begin
      entry.copy_link[frame]    = link;
      entry.copy_time[frame]    = $realtime;
      entry.copy_downs[frame]   = link_downs[link];
      entry.copy_stalled[frame] = stalled[link];
    end
    entry.copies[frame]++;

    // CONTENT
    if (capture_enable && !anc && captured_count < 16) begin
      captured_link[captured_count]      = link;
      captured_container[captured_count] = container;
      captured_line[captured_count]      = line;
      captured_frame[captured_count]     = frame;
      for (int i = 0; i < VIDEO_BODY; i++) begin
        captured_body[captured_count][i] = frame_buffer[link][i];
      end
      captured_count++;
    end
    if (anc) begin
      if (entry.anc_forbidden) begin
        fail($sformatf("%s: the snapshot was still held, so this container must have no ancillary frame", name));
      end
      anc_seen_count++;
      for (int word = 0; word < 16; word++) begin
        logic [63:0] got;
        got = payload_word(link, word);
        if (word < 4) begin
          entry.anc_seen[word] = got;
          last_anc_words[word] = got;
          if (((got ^ entry.anc_expected[word]) & entry.anc_mask[word]) != 64'd0) begin
            fail($sformatf("%s: status word %0d is %016h, expected %016h under mask %016h",
                           name, word, got, entry.anc_expected[word], entry.anc_mask[word]));
          end
        end else if (got != 64'd0) begin
          fail($sformatf("%s: status word %0d is %016h", name, word, got));
        end
      end
      if (entry.written_at > count_since) begin
        check_frames_sent(name, entry.anc_seen[2][47:32], entry.written_at);
      end
      last_anc_container = container;
      last_anc_seq       = entry.seq;
      if (!value_in_force(timeout_times, timeout_values, entry.written_at - 1000.0, int'(entry.anc_seen[3][31:16]))) begin
        fail($sformatf("%s: TIMEOUT field %0d", name, entry.anc_seen[3][31:16]));
      end
      if (!value_in_force(user_times, user_values, entry.written_at - 1000.0, int'(entry.anc_seen[3][39:32]))) begin
        fail($sformatf("%s: USER field %02h", name, entry.anc_seen[3][39:32]));
      end
      if (entry.copies[0] == 1) begin
        if (anc_containers_seen.exists(int'(container) - 1) &&
            16'(entry.anc_seen[2][63:48] - 16'(anc_containers_seen[int'(container) - 1])) != 16'd1) begin
          fail($sformatf("%s: containers started %0d after %0d for the container before", name,
                         entry.anc_seen[2][63:48], anc_containers_seen[int'(container) - 1]));
        end
        anc_containers_seen[int'(container)] = int'(entry.anc_seen[2][63:48]);
      end
      return;
    end

    overflowed = flags[4];
    if (overflowed && !entry.overflow_allowed) begin
      fail($sformatf("%s: overflow flag on a line sent without a gap in the FIFO's favour", name));
    end
    if (overflowed) begin
      entry.overflow_seen = 1'b1;
    end
    expected_flags = {3'd0, 1'b0, entry.pixels > LINE_PIXELS, (3 * entry.pixels + 7) / 8 < 384, 1'b0, 1'(frame)};
    flag_mask      = overflowed ? 8'hEB : 8'hEF;
    if (((flags ^ expected_flags) & flag_mask) != 8'd0) begin
      fail($sformatf("%s: flags %02h, expected %02h for a line of %0d pixels", name, flags, expected_flags, entry.pixels));
    end
    problem = payload_mismatch(link, entry, frame, overflowed);
    if (problem != "") begin
      fail($sformatf("%s: %s", name, problem));
    end
    if (frame == 1 && entry.copies[1] == 1) begin
      line_done.push_back($realtime);
    end
  endfunction

  function automatic void frame_aborted(int link, int length);
    if (verbose) begin
      note($sformatf("link %0d: EOFa after %0d bytes", link, length));
    end
    if (!aborts_allowed[link]) begin
      fail($sformatf("link %0d: frame aborted after %0d bytes with no link-down cause", link, length));
    end
    expect_frame1[link] = 1'b0;
  endfunction

  function automatic void link_came_up(int link);
    aborts_allowed[link] = 1'b0;
    expect_frame1[link]  = 1'b0;
  endfunction

  // RUN END
  int missing_droppable = 0;

  function automatic void settle_entry(line_entry entry, bit final_check);
    string name;
    name = $sformatf("%s (%0d, %0d) of %0d pixels", entry.anc ? "ancillary frame of container" : "line",
                     entry.container, entry.line, entry.pixels);
    if (entry.anc) begin
      if (entry.anc_mandatory && entry.copies[0] == 0) begin
        fail($sformatf("%s never arrived", name));
      end
      return;
    end
    if (!entry.keyed) begin
      return;
    end
    if (entry.optional) begin
      return;
    end
    if ((entry.copies[0] == 0) != (entry.copies[1] == 0)) begin
      fail($sformatf("%s arrived with only frame %0d", name, (entry.copies[0] == 0) ? 1 : 0));
    end else if (entry.copies[0] == 0) begin
      if (entry.droppable) begin
        missing_droppable++;
      end else begin
        fail($sformatf("%s never arrived", name));
      end
    end
  endfunction

  function automatic void settle_all();
    foreach (by_key[key]) begin
      settle_entry(by_key[key], 1'b1);
    end
    by_key.delete();
  endfunction

  // Called at a reset that loses every line not yet delivered. The chip numbers from zero again, so the
  // old lines are only looked up for frames that end while the reset is on its way.
  function automatic void lose_all();
    foreach (entries[i]) begin
      entries[i].optional = 1'b1;
    end
    foreach (by_key[key]) begin
      settle_entry(by_key[key], 1'b0);
    end
    retired_by_key = by_key;
    by_key.delete();
    anc_containers_seen.delete();
  endfunction

endpackage
