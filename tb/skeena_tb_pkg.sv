package skeena_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FRAME_CYCLES = 1576;
  localparam int FRAME_WORDS = 952;
  localparam int ROW_WORDS = 238;
  localparam int ROW_SLOT_BYTES = 3800;
  localparam int SLOT_GROUPS = 190;
  localparam int WATCHDOG_CYCLES = 1600;
  localparam int PULSE_LATENCY = 9;
  localparam int JC_WINDOW = 32;
  localparam int LAW_READY = 1290;
  localparam int LAW_STEP = 10;
  localparam int INGRESS_DEPTH = 144;
  localparam int INGRESS_ENTRIES = INGRESS_DEPTH / 4;
  localparam int MAX_USED_SLOTS = 68;
  localparam logic [31:0] ID_VALUE = 32'h534B4D31;

  // decoded form of 10B_ERR, and of any control value that is not listed
  localparam logic [8:0] CHAR_ERROR = 9'h1FF;

  // client rates in Mchar/s x 100
  localparam int RATE_FC800 = 85000;
  localparam int RATE_FC400 = 42500;
  localparam int RATE_FC200 = 21250;
  localparam int RATE_FC100 = 10625;
  localparam int RATE_FICON = 10625;
  localparam int RATE_GBE = 12500;

  longint now_cycle = 0;
  int unsigned error_count = 0;

  function automatic void fail(string what);
    error_count++;
    if (error_count <= 40)
      $display("BENCH ERROR cycle %0d: %s", now_cycle, what);
    else if (error_count == 41)
      $display("BENCH ERROR cycle %0d: further errors are counted, not shown", now_cycle);
  endfunction

  function automatic void note(string what);
    $display("bench cycle %0d: %s", now_cycle, what);
  endfunction

  // crc-16, most significant bit first, no inversion
  function automatic logic [15:0] crc16_byte(logic [15:0] crc, logic [7:0] data, logic [15:0] poly);
    logic feedback;
    for (int i = 7; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ poly;
    end
    return crc;
  endfunction

  // cHEC and tHEC: x^16 + x^12 + x^5 + 1 over two bytes
  function automatic logic [15:0] hec16(logic [15:0] field);
    logic [15:0] crc;
    crc = crc16_byte(16'h0000, field[15:8], 16'h1021);
    crc = crc16_byte(crc, field[7:0], 16'h1021);
    return crc;
  endfunction

  function automatic logic [63:0] mix64(logic [63:0] x);
    x = x ^ (x >> 30);
    x = x * 64'hBF58476D1CE4E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D049BB133111EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  // K28.0 to K28.7, K23.7, K27.7, K29.7, K30.7
  function automatic logic [7:0] k_value(int code);
    if (code < 8)
      return {code[2:0], 5'h1C};
    case (code)
      8: return 8'hF7;
      9: return 8'hFB;
      10: return 8'hFD;
      default: return 8'hFE;
    endcase
  endfunction

  function automatic int k_code(logic [7:0] value);
    for (int code = 0; code < 12; code++)
      if (k_value(code) == value)
        return code;
    return -1;
  endfunction

  // character number index of a client's stream: data mostly, one in
  // sixteen a listed K character, one in a thousand any control value
  function automatic logic [8:0] client_char(int client, longint index);
    logic [63:0] h;
    h = mix64({client[7:0], index[55:0]} ^ 64'h5DEECE66D1234567);
    if (h[63:60] != 4'h0)
      return {1'b0, h[7:0]};
    if (h[59:54] == 6'h00)
      return {1'b1, h[15:8]};
    return {1'b1, k_value(int'(h[23:16]) % 12)};
  endfunction

  function automatic logic [8:0] expected_char(int client, longint index);
    logic [8:0] c;
    c = client_char(client, index);
    if (c[8] && k_code(c[7:0]) < 0)
      return CHAR_ERROR;
    return c;
  endfunction

  function automatic logic [35:0] idle_lane_bits(int client, longint count);
    logic [63:0] h;
    h = mix64({client[7:0], count[55:0]} ^ 64'hC2B2AE3D27D4EB4F);
    return h[35:0];
  endfunction

  function automatic int rate_class(int rate);
    case (rate)
      RATE_GBE: return 1;
      RATE_FC100: return 2;
      RATE_FC200: return 3;
      RATE_FC400: return 4;
      RATE_FC800: return 5;
      default: return 0;
    endcase
  endfunction

  function automatic int chars_per_slot(int class_code);
    case (class_code)
      0: return 0;
      1: return 48;
      2: return 41;
      3: return 81;
      4: return 162;
      default: return 323;
    endcase
  endfunction

  // gain G of the Cm law for a context of ts slots, 256/G words of fill a step
  function automatic int cm_gain(int ts);
    return (ts > 32) ? 2048 / ts : 64;
  endfunction

  function automatic int next_cm(int nominal, int fill, int ts);
    int step;
    int cm;
    step = (fill - 32) * cm_gain(ts);
    cm = nominal + ((step >= 0) ? step / 256 : -((255 - step) / 256));
    return (cm < 0) ? 0 : (cm > 190) ? 190 : cm;
  endfunction

  // sixteenths of a byte made by one busy visit
  function automatic int busy_load(int n);
    return 16 * 67 + (128 + n - 1) / n;
  endfunction

  // acceptance rules of CAL_COMMIT and TS_COMMIT, as class methods so that
  // they are compiled once rather than at every call
  class table_rules;

    static function int slot_excess(logic [3:0] entry, int lane_n [8]);
      if (entry[3])
        return busy_load(lane_n[entry[2:0]]) - 1024;
      return -1024;
    endfunction

    // fill of one lane over three rounds of a table from a start fill, in
    // sixty-fourths of a character; largest is the highest fill at a round end
    static function bit lane_fill_fails(logic [3:0] entries [80], int lane, int class_code, int start,
                                        output int largest);
      bit fails;
      int fill;
      int fill_round2;
      int visits;

      fails = 0;
      fill = start;
      fill_round2 = 0;
      visits = 0;
      largest = 0;
      for (int round = 0; round < 3; round++) begin
        for (int s = 0; s < 80; s++) begin
          if (entries[s][3] && entries[s][2:0] == lane[2:0]) begin
            visits++;
            if (fill + 19 * 64 > 64 * INGRESS_DEPTH)
              fails = 1;
            fill -= (fill < 4096) ? fill : 4096;
          end
          fill += chars_per_slot(class_code);
        end
        if (round == 1)
          fill_round2 = fill;
        if (fill > largest)
          largest = fill;
      end
      return fails || visits == 0 || fill > fill_round2;
    endfunction

    // CAL_STATUS reason bits 6:4 for a shadow table: {fill, window, link}.
    // lane_n and lane_class are LANE_CFG as written; active and active_n are
    // the table and the N in use, whose runs into slot 79 meet the shadow's
    // runs from slot 0 at the swap; carried is each lane's carried fill U,
    // and carried_next the U that the table leaves if it is accepted.
    // A frame in progress at the swap ends with its old N, so the runs from
    // slot 0 count each lane at the smaller of its N in use and its new N.
    static function logic [2:0] calendar_verdict(logic [3:0] entries [80], logic [3:0] active [80],
                                                 int lane_n [8], int lane_class [8], int active_n [8],
                                                 int carried [8], output int carried_next [8]);
      logic [2:0] reasons;
      int excess [80];
      int head_n [8];
      int load;
      int sum;
      int tail;
      int head;
      int largest;
      int largest_carried;

      reasons = 3'b000;
      load = 0;

      // link load
      for (int s = 0; s < 80; s++) begin
        excess[s] = slot_excess(entries[s], lane_n);
        if (entries[s][3])
          load += busy_load(lane_n[entries[s][2:0]]);
      end
      if (load > 73728)
        reasons[0] = 1'b1;

      // window, across the wrap
      for (int start = 0; start < 80; start++) begin
        sum = 0;
        for (int length = 0; length < 80; length++) begin
          sum += excess[(start + length) % 80];
          if (sum > 2048)
            reasons[1] = 1'b1;
        end
      end

      // window across the swap, an empty run counting 0 on either side
      tail = 0;
      sum = 0;
      for (int s = 79; s >= 0; s--) begin
        sum += slot_excess(active[s], active_n);
        if (sum > tail)
          tail = sum;
      end
      for (int lane = 0; lane < 8; lane++)
        head_n[lane] = (active_n[lane] < lane_n[lane]) ? active_n[lane] : lane_n[lane];
      head = 0;
      sum = 0;
      for (int s = 0; s < 80; s++) begin
        sum += slot_excess(entries[s], head_n);
        if (sum > head)
          head = sum;
      end
      if (tail + head > 2048)
        reasons[1] = 1'b1;

      // lane fill over three rounds, from empty and from the carried fill
      for (int lane = 0; lane < 8; lane++) begin
        carried_next[lane] = 0;
        if (lane_class[lane] == 0)
          continue;
        if (lane_fill_fails(entries, lane, lane_class[lane], 0, largest))
          reasons[2] = 1'b1;
        if (lane_fill_fails(entries, lane, lane_class[lane], carried[lane], largest_carried))
          reasons[2] = 1'b1;
        carried_next[lane] = (largest > largest_carried) ? largest : largest_carried;
      end

      return reasons;
    endfunction

    static function bit slot_table_accepted(logic [4:0] slots [80], logic [31:0] contexts [16]);
      int used;
      int count [16];

      used = 0;
      for (int x = 0; x < 16; x++)
        count[x] = 0;
      for (int s = 0; s < 80; s++) begin
        if (slots[s][4]) begin
          used++;
          if (!contexts[slots[s][3:0]][31])
            return 0;
          count[slots[s][3:0]]++;
        end
      end
      if (used > MAX_USED_SLOTS)
        return 0;
      for (int x = 0; x < 16; x++) begin
        if (!contexts[x][31])
          continue;
        if (count[x] == 0 || contexts[x][7:0] > 190)
          return 0;
        for (int y = x + 1; y < 16; y++)
          if (contexts[y][31] && contexts[y][20:16] == contexts[x][20:16])
            return 0;
      end
      return 1;
    endfunction
  endclass

  // 5 of every 8 cycles carry a word, counted from word 0
  function automatic bit paced(longint t);
    int r;
    r = int'(t % 8);
    return r == 0 || r == 1 || r == 3 || r == 4 || r == 6;
  endfunction

  typedef struct {
    longint from_cycle;
    longint to_cycle;
    longint min_start;
    longint resume_first;
    longint resume_last;
    bit framing;
  } allowance_t;

  class slot_table;
    int slot_ctx [80];
    bit enabled [16];
    int client [16];
    int nominal [16];

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < 80; s++)
        slot_ctx[s] = -1;
      for (int x = 0; x < 16; x++) begin
        enabled[x] = 0;
        client[x] = 0;
        nominal[x] = 0;
      end
    endfunction

    function void load(logic [4:0] slots [80], logic [31:0] contexts [16]);
      for (int s = 0; s < 80; s++)
        slot_ctx[s] = slots[s][4] ? int'(slots[s][3:0]) : -1;
      for (int x = 0; x < 16; x++) begin
        enabled[x] = contexts[x][31];
        client[x] = int'(contexts[x][20:16]);
        nominal[x] = int'(contexts[x][7:0]);
      end
    endfunction

    function bit same_context(slot_table other, int x);
      if (enabled[x] != other.enabled[x])
        return 0;
      if (!enabled[x])
        return 1;
      if (client[x] != other.client[x] || nominal[x] != other.nominal[x])
        return 0;
      for (int s = 0; s < 80; s++)
        if ((slot_ctx[s] == x) != (other.slot_ctx[s] == x))
          return 0;
      return 1;
    endfunction
  endclass

  // one client's GFP-T stream: delineation, descrambling, superblocks and
  // the comparison of the recovered characters with what was sent
  class gfp_receiver;
    int client;
    bit active;
    int expected_n;
    int next_n;
    logic [15:0] expected_type;
    longint next_index;
    longint sent;
    longint loose_until;
    allowance_t allowances [$];

    bit in_sync;
    logic [79:0] raw;
    logic [42:0] history;
    int position;
    int frame_length;
    logic [31:0] header;
    logic [7:0] superblock [67];
    bit reported;
    bit started;
    bit fresh;
    int fresh_bytes;
    bit silent;
    bit underruns_allowed;
    longint empty_groups;

    longint chars_ok;
    longint frames_ok;
    longint superblocks_ok;
    longint pad_blocks;
    longint gaps;
    longint framing_faults;
    real window_chars;
    int window_bytes;
    bit counting;
    bit verbose;

    function new(int number);
      client = number;
      active = 0;
      expected_n = 8;
      next_n = 0;
      expected_type = 16'h0000;
      sent = 0;
      chars_ok = 0;
      frames_ok = 0;
      superblocks_ok = 0;
      pad_blocks = 0;
      gaps = 0;
      framing_faults = 0;
      window_chars = 0.0;
      window_bytes = 0;
      counting = 0;
      verbose = 0;
      underruns_allowed = 0;
      empty_groups = 0;
      restart(0, 0);
    endfunction

    // the stream starts again from the scrambler's reset state
    function void restart(longint next, longint loose);
      in_sync = 0;
      raw = '0;
      history = '0;
      window_bytes = 0;
      position = 0;
      frame_length = 0;
      header = '0;
      reported = 0;
      started = 0;
      fresh = 0;
      fresh_bytes = 0;
      silent = 0;
      next_index = next;
      loose_until = loose;
      allowances.delete();
    endfunction

    // after a core reset the lane's context starts from zero, so its stream
    // must open with a core header, and its payload header and first
    // superblock must descramble from a history of zeros
    function void expect_fresh();
      fresh = 1;
      fresh_bytes = 0;
    endfunction

    // an accepted table brings a new N into use at its swap, and the frame in
    // progress there ends with the old one
    function void follow_n(int n);
      next_n = (n == expected_n) ? 0 : n;
    endfunction

    // a context of a client that never had a word sends 0x00 in every data group
    function void expect_silence();
      silent = 1;
    endfunction

    // a gap that resumes at any index from resume_first to resume_last, or
    // anywhere when resume_first is negative; a bounded allowance is used once
    function void allow(longint from_cycle, longint to_cycle, longint min_start, longint resume_first,
                        longint resume_last, bit framing);
      allowance_t a;
      a.from_cycle = from_cycle;
      a.to_cycle = to_cycle;
      a.min_start = min_start;
      a.resume_first = resume_first;
      a.resume_last = resume_last;
      a.framing = framing;
      allowances.push_back(a);
    endfunction

    function string allowance_text();
      string text;
      text = "";
      foreach (allowances[i])
        text = {text, $sformatf("; allowed from cycle %0d to %0d, from index %0d, resuming from %0d to %0d",
                                allowances[i].from_cycle, allowances[i].to_cycle, allowances[i].min_start,
                                allowances[i].resume_first, allowances[i].resume_last)};
      return text;
    endfunction

    // faults before the first character after a restart are excused, since
    // words that a buffer dropped before traffic started, and its
    // re-centring, reach the line only later; a character lost there still
    // fails, because the first one recovered must be the first one sent
    function void framing_fault(longint cycle, string what);
      framing_faults++;
      if (fresh && active) begin
        fail($sformatf("client %0d: %s at the start of the stream after the core reset", client, what));
        fresh = 0;
        return;
      end
      if (!active || cycle < loose_until || !started)
        return;
      foreach (allowances[i])
        if (allowances[i].framing && cycle >= allowances[i].from_cycle && cycle <= allowances[i].to_cycle)
          return;
      if (!reported)
        fail($sformatf("client %0d: %s", client, what));
      reported = 1;
    endfunction

    function bit gap_allowed(longint first, longint resume, longint cycle);
      foreach (allowances[i]) begin
        if (cycle < allowances[i].from_cycle || cycle > allowances[i].to_cycle)
          continue;
        if (first < allowances[i].min_start)
          continue;
        if (allowances[i].resume_first >= 0
            && (resume < allowances[i].resume_first || resume > allowances[i].resume_last))
          continue;
        if (allowances[i].resume_first >= 0)
          allowances.delete(i);
        return 1;
      end
      return 0;
    endfunction

    function logic [7:0] descramble(logic [7:0] scrambled);
      logic [7:0] plain;
      for (int i = 7; i >= 0; i--) begin
        plain[i] = scrambled[i] ^ history[42];
        history = {history[41:0], scrambled[i]};
      end
      return plain;
    endfunction

    function bit pli_valid(logic [15:0] pli);
      return pli >= 71 && pli <= 4 + 67 * 16 && (pli - 4) % 67 == 0;
    endfunction

    function void push_byte(logic [7:0] value, longint cycle);
      logic [31:0] plain_header;
      logic [7:0] plain;
      int offset;
      bit header_ok;

      if (silent) begin
        if (value != 8'h00 && !reported)
          fail($sformatf("client %0d: byte 0x%02h from a client that never had a word", client, value));
        reported = reported || value != 8'h00;
        return;
      end

      raw = {raw[71:0], value};

      // hunt; a fresh stream may follow the zero bytes of empty data groups
      if (!in_sync) begin
        if (fresh && fresh_bytes == 0 && value == 8'h00)
          return;
        if (fresh)
          fresh_bytes++;
        plain_header = raw[31:0] ^ 32'hB6AB31E0;
        header_ok = hec16(plain_header[31:16]) == plain_header[15:0] && pli_valid(plain_header[31:16]);
        if (fresh && fresh_bytes == 4 && !header_ok) begin
          fail($sformatf("client %0d: the stream after the core reset opens with 0x%08h, not a core header", client, raw[31:0]));
          fresh = 0;
          return;
        end
        if (header_ok) begin
          in_sync = 1;
          history = fresh ? '0 : raw[74:32];
          frame_length = int'(plain_header[31:16]) + 4;
          position = 4;
          check_n(plain_header[31:16], cycle);
        end
        return;
      end

      // core header
      if (position < 4) begin
        header = {header[23:0], value};
        if (position == 3) begin
          plain_header = header ^ 32'hB6AB31E0;
          if (hec16(plain_header[31:16]) != plain_header[15:0]) begin
            framing_fault(cycle, $sformatf("cHEC error, core header 0x%08h after %0d good frames", header, frames_ok));
            in_sync = 0;
            return;
          end
          if (!pli_valid(plain_header[31:16])) begin
            framing_fault(cycle, $sformatf("PLI 0x%04h is not 4 + 67 N", plain_header[31:16]));
            in_sync = 0;
            return;
          end
          frame_length = int'(plain_header[31:16]) + 4;
          check_n(plain_header[31:16], cycle);
        end
        position++;
        return;
      end

      plain = descramble(value);

      // payload header
      if (position < 8) begin
        header = {header[23:0], plain};
        if (position == 7) begin
          if (hec16(header[31:16]) != header[15:0])
            framing_fault(cycle, $sformatf("tHEC error, payload header 0x%08h", header));
          else if (header[31:16] != expected_type)
            framing_fault(cycle, $sformatf("type field 0x%04h, LANE_CFG has 0x%04h", header[31:16], expected_type));
        end
      end else begin
        offset = (position - 8) % 67;
        superblock[offset] = plain;
        if (counting)
          window_bytes++;
        if (offset == 66) begin
          take_superblock(cycle);
          fresh = 0;
        end
      end

      position++;
      if (position == frame_length) begin
        position = 0;
        frames_ok++;
      end
    endfunction

    function void check_n(logic [15:0] pli, longint cycle);
      int n;
      n = (int'(pli) - 4) / 67;
      if (n == expected_n)
        return;
      if (next_n > 0 && n == next_n) begin
        expected_n = n;
        next_n = 0;
        return;
      end
      framing_fault(cycle, $sformatf("PLI %0d gives N = %0d, the N in use is %0d", pli, n, expected_n));
    endfunction

    // a superblock's characters count for the throughput window in the share
    // of its bytes that the window carried
    function void take_superblock(longint cycle);
      longint chars_before;
      chars_before = chars_ok;
      take_blocks(cycle);
      window_chars += real'(chars_ok - chars_before) * real'(window_bytes) / 67.0;
      window_bytes = 0;
    endfunction

    function void take_blocks(longint cycle);
      logic [15:0] crc;
      crc = 16'h0000;
      for (int i = 0; i < 65; i++)
        crc = crc16_byte(crc, superblock[i], 16'h941F);
      if (crc != {superblock[65], superblock[66]}) begin
        framing_fault(cycle, $sformatf("superblock CRC-16 0x%02h%02h, expected 0x%04h", superblock[65], superblock[66], crc));
        if (verbose) begin
          string text;
          text = "";
          for (int i = 0; i < 67; i++)
            text = {text, $sformatf(" %02h", superblock[i])};
          note($sformatf("client %0d: superblock %0d of frame %0d, next character %0d, descrambled:%s",
                         client, (position - 8) / 67, frames_ok, next_index, text));
        end
        return;
      end
      superblocks_ok++;
      for (int b = 0; b < 8; b++)
        decode_block(superblock[64][7 - b], b, cycle);
    endfunction

    function bit is_pad(logic [63:0] bytes);
      // the first form is the byte list of the specification, the second
      // follows its control byte rule for positions 0 to 7
      return bytes == 64'hFD9DADBDCDDDED6D || bytes == 64'h8D9DADBDCDDDED7D;
    endfunction

    function void decode_block(logic flag, int b, longint cycle);
      logic [63:0] bytes;
      logic [8:0] chars [8];
      bit taken [8];
      int count;
      int data_index;
      int where;
      logic [7:0] control;
      bit more;

      for (int i = 0; i < 8; i++)
        bytes[63 - 8 * i -: 8] = superblock[8 * b + i];

      if (!flag) begin
        for (int i = 0; i < 8; i++)
          chars[i] = {1'b0, bytes[63 - 8 * i -: 8]};
      end else begin
        if (is_pad(bytes)) begin
          pad_blocks++;
          return;
        end
        for (int i = 0; i < 8; i++)
          taken[i] = 0;
        count = 0;
        more = 1;
        while (more) begin
          if (count == 8) begin
            fail($sformatf("client %0d: 65B block 0x%016h has no last control byte", client, bytes));
            return;
          end
          control = bytes[63 - 8 * count -: 8];
          where = int'(control[6:4]);
          if (taken[where] || control[3:0] > 4'hC) begin
            fail($sformatf("client %0d: 65B block 0x%016h has a bad control byte 0x%02h", client, bytes, control));
            return;
          end
          taken[where] = 1;
          chars[where] = (control[3:0] == 4'hC) ? CHAR_ERROR : {1'b1, k_value(int'(control[3:0]))};
          more = control[7];
          count++;
        end
        data_index = count;
        for (int i = 0; i < 8; i++) begin
          if (!taken[i]) begin
            chars[i] = {1'b0, bytes[63 - 8 * data_index -: 8]};
            data_index++;
          end
        end
      end

      take_word(chars[0], chars[1], chars[2], chars[3], cycle);
      take_word(chars[4], chars[5], chars[6], chars[7], cycle);
    endfunction

    function bit word_matches(longint index, logic [8:0] c0, logic [8:0] c1, logic [8:0] c2, logic [8:0] c3);
      return expected_char(client, index) == c0 && expected_char(client, index + 1) == c1
          && expected_char(client, index + 2) == c2 && expected_char(client, index + 3) == c3;
    endfunction

    // characters arrive in lane words of four, so a loss is whole words
    function void take_word(logic [8:0] c0, logic [8:0] c1, logic [8:0] c2, logic [8:0] c3, longint cycle);
      longint resume;

      if (!active)
        return;

      if (next_index + 4 <= sent && word_matches(next_index, c0, c1, c2, c3)) begin
        accept();
        return;
      end

      resume = -1;
      for (longint k = next_index + 4; k + 4 <= sent; k += 4) begin
        if (word_matches(k, c0, c1, c2, c3)) begin
          resume = k;
          break;
        end
      end

      if (resume < 0) begin
        fail($sformatf("client %0d: characters %03h %03h %03h %03h match nothing sent; expected %03h %03h %03h %03h at index %0d of %0d sent",
                       client, c0, c1, c2, c3, expected_char(client, next_index), expected_char(client, next_index + 1),
                       expected_char(client, next_index + 2), expected_char(client, next_index + 3), next_index, sent));
        reported = 1;
        return;
      end

      gaps++;
      if (!gap_allowed(next_index, resume, cycle) && !reported)
        fail($sformatf("client %0d: characters %0d to %0d lost%s", client, next_index, resume - 1, allowance_text()));
      reported = 0;
      next_index = resume;
      accept();
    endfunction

    function void accept();
      started = 1;
      next_index += 4;
      chars_ok += 4;
      reported = 0;
    endfunction
  endclass

  // one line's port group: frame timing, pacing, justification control,
  // and the demapping of every frame into the clients' byte streams
  class line_monitor;
    int line;
    gfp_receiver receivers [32];

    slot_table running;
    slot_table pending;
    bit pending_valid;
    longint pending_cycle;
    bit pending_loose;
    bit swap_open;
    longint swap_sof;
    bit first_frame [16];
    bit was_first [16];
    bit cm_seen [16];
    int kept_cm [16];

    bit in_reset;
    longint release_cycle;
    bit xcheck_armed;

    bit in_frame;
    bit complete;
    bit broken;
    longint sof_cycle;
    int words;
    logic [127:0] frame_data [FRAME_WORDS];
    longint word_cycle [FRAME_WORDS];
    slot_table frame_table;
    bit frame_measured;
    bit cm_settled;
    int frame_cm [16];
    int demapped;
    int bad_bytes;
    longint first_bad;
    int jc_ctx [$];
    int jc_cm [$];
    longint early_cycle [$];
    int early_ctx [$];
    int early_cm [$];
    int last_cm [16];
    int cm_history [16][$];
    int frame_ts [16];
    logic [7:0] entity [16][$];

    longint pulses [$];
    bit have_start;
    longint last_start;
    bit last_exact;
    longint last_sof;

    longint frames;
    longint watchdog_frames;
    longint cut_frames;
    int max_latency;
    longint sof_count;
    longint nominal_checks;
    longint kept_checks;
    bit verbose;

    longint measure_from;
    int measure_frames;
    int measured;
    longint measure_first_sof;
    longint measure_end;
    realtime measure_ns;

    function new(int number);
      line = number;
      running = new();
      pending = new();
      frame_table = running;
      pending_valid = 0;
      pending_loose = 0;
      swap_open = 0;
      swap_sof = 0;
      in_reset = 1;
      release_cycle = 0;
      xcheck_armed = 0;
      in_frame = 0;
      complete = 0;
      broken = 0;
      words = 0;
      frames = 0;
      watchdog_frames = 0;
      cut_frames = 0;
      max_latency = 0;
      sof_count = 0;
      nominal_checks = 0;
      kept_checks = 0;
      verbose = 0;
      have_start = 0;
      measure_frames = 0;
      measured = 0;
      measure_end = 0;
      for (int x = 0; x < 16; x++) begin
        first_frame[x] = 0;
        was_first[x] = 0;
        cm_seen[x] = 0;
        kept_cm[x] = -1;
        last_cm[x] = -1;
      end
    endfunction

    function void reset_begin();
      in_reset = 1;
      xcheck_armed = 0;
      in_frame = 0;
      complete = 0;
      pending_valid = 0;
      pending_loose = 0;
      swap_open = 0;
      running = new();
      frame_table = running;
      have_start = 0;
      pulses.delete();
      jc_ctx.delete();
      jc_cm.delete();
      early_cycle.delete();
      early_ctx.delete();
      early_cm.delete();
      for (int x = 0; x < 16; x++) begin
        first_frame[x] = 0;
        was_first[x] = 0;
        cm_seen[x] = 0;
        kept_cm[x] = -1;
        last_cm[x] = -1;
        cm_history[x].delete();
      end
    endfunction

    function void reset_end(longint cycle);
      in_reset = 0;
      release_cycle = cycle;
    endfunction

    // a loose table may swap in at the first frame start after the given
    // cycle, which the Cm list of that frame tells, and must at the second
    function void set_pending(slot_table table_in, longint cycle, bit loose = 0);
      pending = table_in;
      pending_valid = 1;
      pending_cycle = cycle;
      pending_loose = loose;
    endfunction

    function void swap_table();
      for (int x = 0; x < 16; x++) begin
        if (pending.enabled[x] && !pending.same_context(running, x))
          first_frame[x] = 1;
        if (!pending.enabled[x])
          first_frame[x] = 0;
      end
      running = pending;
      pending_valid = 0;
      pending_loose = 0;
      swap_sof = sof_cycle;
    endfunction

    // slots of each context, the size of its data entity
    function void count_ts();
      for (int x = 0; x < 16; x++)
        frame_ts[x] = 0;
      for (int s = 0; s < 80; s++)
        if (frame_table.slot_ctx[s] >= 0)
          frame_ts[frame_table.slot_ctx[s]]++;
    endfunction

    // Cm of context x in the frame, while its list may still be arriving
    function int cm_now(int x);
      if (cm_settled)
        return frame_cm[x];
      for (int i = 0; i < jc_ctx.size(); i++)
        if (jc_ctx[i] == x)
          return jc_cm[i];
      return (last_cm[x] >= 0) ? last_cm[x] : frame_table.nominal[x];
    endfunction

    // data groups of context x left in the frame once the words of cycle m
    // have left; a group whose first bytes have left counts only if partial
    function int data_groups_left(int x, longint m, bit partial);
      int sent;
      int k;
      int first;
      int cm;
      int count;

      sent = 0;
      if (m >= sof_cycle) begin
        sent = int'((m - sof_cycle + 1) / 8) * 5;
        for (int r = 0; r < int'((m - sof_cycle + 1) % 8); r++)
          if (paced(r))
            sent++;
      end
      if (sent > FRAME_WORDS)
        sent = FRAME_WORDS;
      k = (sent / ROW_WORDS) * ROW_SLOT_BYTES;
      k += ((sent % ROW_WORDS) * 16 < ROW_SLOT_BYTES) ? (sent % ROW_WORDS) * 16 : ROW_SLOT_BYTES;
      first = k / 80 + 1;
      if (k % 80 != 0 && !partial)
        first++;
      cm = cm_now(x);
      count = 0;
      for (int j = first; j <= SLOT_GROUPS; j++)
        if ((j * cm) % SLOT_GROUPS < cm)
          count++;
      return count;
    endfunction

    // a table accepted at cycle m swaps in at the next frame start only if
    // every enabled context has eight data groups left, or its Cm if fewer
    function bit swap_next_frame(longint m);
      if (!in_frame || complete)
        return 0;
      for (int x = 0; x < 16; x++) begin
        if (!frame_table.enabled[x])
          continue;
        if (data_groups_left(x, m, 0) < ((cm_now(x) < 8) ? cm_now(x) : 8))
          return 0;
      end
      return 1;
    endfunction

    // a pulse that the core samples at edge number sample_edge
    function void note_pulse(longint sample_edge);
      if (in_reset || sample_edge <= release_cycle + 4)
        return;
      pulses.push_back(sample_edge);
    endfunction

    function void measure(longint from_cycle, int count);
      measure_from = from_cycle;
      measure_frames = count;
      measured = 0;
      measure_first_sof = 0;
      measure_end = 0;
    endfunction

    function void sample(longint m, logic valid, logic sof, logic [127:0] data,
                         logic jc_valid, logic [3:0] jc_context, logic [7:0] jc_value);
      longint t;

      if (in_reset)
        return;

      if (m > release_cycle + 24)
        xcheck_armed = 1;
      if ($isunknown({valid, sof, jc_valid})) begin
        if (xcheck_armed)
          fail($sformatf("line %0d: line_valid, line_sof or line_jc_valid unknown (%b%b%b)", line, valid, sof, jc_valid));
        return;
      end

      while (pulses.size() > 0 && m > pulses[0] + PULSE_LATENCY) begin
        fail($sformatf("line %0d: no word 0 within %0d cycles of the frame pulse sampled at cycle %0d", line, PULSE_LATENCY, pulses[0]));
        pulses.pop_front();
      end

      if (sof && !valid)
        fail($sformatf("line %0d: line_sof without line_valid", line));
      if (sof && valid)
        start_frame(m);

      if (valid) begin
        if (!in_frame || complete) begin
          fail($sformatf("line %0d: line_valid outside a frame", line));
        end else begin
          t = m - sof_cycle;
          if (!paced(t) && !broken) begin
            fail($sformatf("line %0d: word %0d leaves at t = %0d, outside the 5-of-8 pacing", line, words, t));
            broken = 1;
          end
          if ($isunknown(data) && !broken) begin
            fail($sformatf("line %0d: word %0d of the frame is unknown", line, words));
            broken = 1;
          end
          frame_data[words] = data;
          word_cycle[words] = m;
          words++;
          if (words == FRAME_WORDS)
            finish_frame(0);
          else if (words % ROW_WORDS == 0 && m > sof_cycle + JC_WINDOW)
            demap_words();
        end
      end else if (in_frame && !complete) begin
        t = m - sof_cycle;
        if (paced(t) && pulses.size() == 0 && !broken) begin
          fail($sformatf("line %0d: word %0d missing at t = %0d", line, words, t));
          broken = 1;
        end
      end

      if (jc_valid)
        take_jc(m, int'(jc_context), int'(jc_value));
    endfunction

    function void take_jc(longint m, int x, int cm);
      if (in_frame && m <= sof_cycle + JC_WINDOW) begin
        jc_ctx.push_back(x);
        jc_cm.push_back(cm);
      end else begin
        early_cycle.push_back(m);
        early_ctx.push_back(x);
        early_cm.push_back(cm);
      end
    endfunction

    function void start_frame(longint m);
      longint start;
      longint after;
      bit exact;
      int latency;

      latency = -1;
      start = 0;
      while (pulses.size() > 0 && pulses[0] <= m) begin
        latency = int'(m - pulses[0]);
        start = pulses[0];
        pulses.pop_front();
      end

      if (latency >= 0) begin
        exact = 1;
        if (latency > max_latency)
          max_latency = latency;
      end else begin
        exact = 0;
        if (!have_start) begin
          after = m - release_cycle;
          if (after < WATCHDOG_CYCLES || after > WATCHDOG_CYCLES + PULSE_LATENCY + 3)
            fail($sformatf("line %0d: frame starts %0d cycles after reset with no frame pulse", line, after));
        end else if (last_exact) begin
          after = m - last_start;
          if (after < WATCHDOG_CYCLES || after > WATCHDOG_CYCLES + PULSE_LATENCY)
            fail($sformatf("line %0d: frame starts %0d cycles after the last frame start with no frame pulse", line, after));
        end else begin
          after = m - last_sof;
          if (after < WATCHDOG_CYCLES - PULSE_LATENCY || after > WATCHDOG_CYCLES + PULSE_LATENCY)
            fail($sformatf("line %0d: watchdog frame %0d cycles after the last one", line, after));
        end
        watchdog_frames++;
        start = m - 1;
      end

      for (int x = 0; x < 16; x++)
        kept_cm[x] = -1;
      if (in_frame && !complete) begin
        cut_frames++;
        finish_frame(1);
        keep_cm(start - sof_cycle);
      end

      have_start = 1;
      last_start = start;
      last_exact = exact;
      last_sof = m;
      frames++;
      sof_count++;

      in_frame = 1;
      complete = 0;
      broken = 0;
      sof_cycle = m;

      // table swap at the frame start
      swap_open = 0;
      if (pending_valid && pending_cycle < start) begin
        if (pending_loose) begin
          pending_loose = 0;
          swap_open = 1;
        end else begin
          swap_table();
        end
      end

      words = 0;
      cm_settled = 0;
      demapped = 0;
      bad_bytes = 0;
      first_bad = -1;
      frame_table = running;
      count_ts();
      for (int x = 0; x < 16; x++)
        entity[x].delete();
      jc_ctx.delete();
      jc_cm.delete();
      for (int i = 0; i < early_cycle.size(); i++) begin
        if (early_cycle[i] > (exact ? start : m - PULSE_LATENCY - 1)) begin
          jc_ctx.push_back(early_ctx[i]);
          jc_cm.push_back(early_cm[i]);
        end else begin
          fail($sformatf("line %0d: line_jc_valid at cycle %0d outside every frame's window", line, early_cycle[i]));
        end
      end
      early_cycle.delete();
      early_ctx.delete();
      early_cm.delete();

      // throughput window
      frame_measured = 0;
      if (measure_frames > 0 && m >= measure_from) begin
        if (measured < measure_frames) begin
          if (measured == 0) begin
            measure_first_sof = m;
            measure_ns = $realtime;
          end
          measured++;
          frame_measured = 1;
        end else if (measure_end == 0) begin
          measure_end = m;
          measure_ns = $realtime - measure_ns;
        end
      end
    endfunction

    // a cut before the next Cm of context x is ready, at t = 1290 + 10x,
    // leaves the context at the Cm of the cut frame, which is its nominal Cm
    // if that was its first frame; after a later cut the next Cm follows the
    // fill sampled in the cut frame, and is not judged
    function void keep_cm(longint cut_t);
      for (int x = 0; x < 16; x++) begin
        if (!frame_table.enabled[x] || cut_t >= LAW_READY + LAW_STEP * x)
          continue;
        if (was_first[x])
          kept_cm[x] = frame_table.nominal[x];
        else if (cm_seen[x])
          kept_cm[x] = frame_cm[x];
      end
    endfunction

    // the Cm list of the frame is complete once the window after line_sof
    // has closed, long before the first row ends
    function void settle_cm(bit cut);
      bit have [16];
      int previous;
      int x;

      cm_settled = 1;
      for (int i = 0; i < 16; i++)
        have[i] = 0;

      // a loose table is in force if the Cm list names its contexts
      if (swap_open) begin
        bit named [16];
        bit in_force;
        swap_open = 0;
        for (int i = 0; i < 16; i++)
          named[i] = 0;
        for (int i = 0; i < jc_ctx.size(); i++)
          named[jc_ctx[i]] = 1;
        in_force = 1;
        for (int i = 0; i < 16; i++)
          if (named[i] != pending.enabled[i])
            in_force = 0;
        if (in_force) begin
          swap_table();
          frame_table = running;
          count_ts();
        end
      end

      previous = -1;
      for (int i = 0; i < jc_ctx.size(); i++) begin
        x = jc_ctx[i];
        if (x <= previous)
          fail($sformatf("line %0d: line_jc_ctx %0d after %0d, not in context order", line, x, previous));
        previous = x;
        if (!frame_table.enabled[x])
          fail($sformatf("line %0d: Cm for context %0d, which is not enabled", line, x));
        if (jc_cm[i] > SLOT_GROUPS)
          fail($sformatf("line %0d: Cm %0d for context %0d is above 190", line, jc_cm[i], x));
        frame_cm[x] = jc_cm[i];
        have[x] = 1;
      end
      for (int i = 0; i < 16; i++) begin
        was_first[i] = first_frame[i];
        cm_seen[i] = have[i];
        if (!frame_table.enabled[i])
          continue;
        if (!have[i]) begin
          if (!cut || words > 2 * JC_WINDOW)
            fail($sformatf("line %0d: no Cm for context %0d within %0d cycles of line_sof", line, i, JC_WINDOW));
          frame_cm[i] = (last_cm[i] >= 0) ? last_cm[i] : frame_table.nominal[i];
        end else if (first_frame[i]) begin
          cm_history[i].delete();
          nominal_checks++;
          if (frame_cm[i] != frame_table.nominal[i])
            fail($sformatf("line %0d: context %0d starts at Cm %0d, its nominal Cm is %0d", line, i, frame_cm[i], frame_table.nominal[i]));
        end else if (kept_cm[i] >= 0) begin
          kept_checks++;
          if (frame_cm[i] != kept_cm[i])
            fail($sformatf("line %0d: context %0d has Cm %0d after a cut before its next Cm was ready, expected %0d",
                           line, i, frame_cm[i], kept_cm[i]));
        end
        first_frame[i] = 0;
        last_cm[i] = frame_cm[i];
        cm_history[i].push_back(frame_cm[i]);
      end

      if (verbose) begin
        string text;
        text = "";
        for (int i = 0; i < 16; i++)
          if (frame_table.enabled[i])
            text = {text, $sformatf(" %0d:%0d", i, frame_cm[i])};
        note($sformatf("line %0d: frame from cycle %0d, Cm%s", line, sof_cycle, text));
      end
    endfunction

    // slot bytes, fixed stuff and stuff of the words received and not yet demapped
    function void demap_words();
      int x;
      int k;
      int column;
      int slot;
      int group;
      int cm;
      logic [7:0] value;

      if (!cm_settled)
        settle_cm(0);
      for (int i = 0; i < 16; i++)
        if (frame_table.enabled[i])
          receivers[frame_table.client[i]].counting = frame_measured;
      for (int w = demapped; w < words; w++) begin
        for (int b = 0; b < 16; b++) begin
          value = frame_data[w][127 - 8 * b -: 8];
          column = (w % ROW_WORDS) * 16 + b;
          if (column >= ROW_SLOT_BYTES) begin
            if (value != 8'h00) begin
              bad_bytes++;
              if (first_bad < 0) first_bad = w * 16 + b;
            end
            continue;
          end
          k = (w / ROW_WORDS) * ROW_SLOT_BYTES + column;
          slot = k % 80;
          group = k / 80 + 1;
          x = frame_table.slot_ctx[slot];
          if (x < 0 || !frame_table.enabled[x]) begin
            if (value != 8'h00) begin
              bad_bytes++;
              if (first_bad < 0) first_bad = w * 16 + b;
            end
            continue;
          end
          cm = frame_cm[x];
          if ((group * cm) % SLOT_GROUPS < cm) begin
            if (receivers[frame_table.client[x]].active && receivers[frame_table.client[x]].underruns_allowed)
              take_entity(x, value, word_cycle[w]);
            else if (receivers[frame_table.client[x]].active)
              receivers[frame_table.client[x]].push_byte(value, word_cycle[w]);
          end else if (value != 8'h00) begin
            bad_bytes++;
            if (first_bad < 0) first_bad = w * 16 + b;
          end
        end
      end
      demapped = words;
      for (int i = 0; i < 16; i++)
        if (frame_table.enabled[i])
          receivers[frame_table.client[i]].counting = 0;
    endfunction

    // a client that may underrun has its data entities of all 0x00 taken as
    // underruns, since a scrambled entity of four bytes or more is all 0x00
    // with a negligible chance
    function void take_entity(int x, logic [7:0] value, longint cycle);
      bit zero;
      gfp_receiver receiver;
      receiver = receivers[frame_table.client[x]];
      entity[x].push_back(value);
      if (entity[x].size() < frame_ts[x])
        return;
      zero = 1;
      foreach (entity[x][i])
        if (entity[x][i] != 8'h00)
          zero = 0;
      if (zero)
        receiver.empty_groups++;
      else
        foreach (entity[x][i])
          receiver.push_byte(entity[x][i], cycle);
      entity[x].delete();
    endfunction

    function void finish_frame(bit cut);
      complete = 1;
      if (!cm_settled)
        settle_cm(cut);
      demap_words();
      if (bad_bytes > 0)
        fail($sformatf("line %0d: %0d stuff or unused bytes are not 0x00 in the frame starting at cycle %0d (first at byte %0d)",
                       line, bad_bytes, sof_cycle, first_bad));
    endfunction
  endclass

endpackage
