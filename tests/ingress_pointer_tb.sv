module ingress_pointer_tb #(
  parameter int DEPTH = 128
);

  timeunit 1ns;
  timeprecision 1fs;

  localparam int ENTRIES = DEPTH / 4;
  localparam int WRITE_RANGE = 2 * ENTRIES;
  localparam int READ_RANGE = ENTRIES;
  localparam int WRITE_BITS = $clog2(WRITE_RANGE / 2) + 1;
  localparam int READ_BITS = $clog2(READ_RANGE / 2) + 1;

  // clocks
  realtime rx_period = 4.0;
  realtime core_period = 0.7407;
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;

  always begin
    #(rx_period / 2.0);
    rx_clk = !rx_clk;
  end

  initial begin
    #0.3137;
    forever begin
      #(core_period / 2.0);
      core_clk = !core_clk;
    end
  end

  // design
  logic        rx_rst_n = 1'b0;
  logic        read_rst_n = 1'b0;
  logic        lane_valid = 1'b0;
  logic [35:0] lane_data = '0;
  logic        visiting = 1'b0;
  logic        took;
  logic [71:0] block;
  logic        drop_event;

  part_ingress #(.DEPTH(DEPTH)) dut (
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .core_clk   (core_clk),
    .read_rst_n (read_rst_n),
    .scan_en    (1'b0),
    .lane_valid (lane_valid),
    .lane_data  (lane_data),
    .visiting   (visiting),
    .took       (took),
    .block      (block),
    .drop_event (drop_event)
  );

  // errors
  int errors = 0;
  int errors_of [string];

  function automatic void fail(string kind, string message);
    errors++;
    if (!errors_of.exists(kind)) begin
      errors_of[kind] = 0;
    end
    errors_of[kind]++;
    if (errors_of[kind] <= 3) begin
      $display("ERROR %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // expected crossing codes
  function automatic int unsigned symmetric_gray(int unsigned value, int unsigned range, int unsigned bits);
    int unsigned shifted;
    shifted = value + (1 << (bits - 1)) - range / 2;
    return shifted ^ (shifted >> 1);
  endfunction

  // words carry their sequence number
  function automatic logic [35:0] word_of(int unsigned id);
    return {id[3:0] ^ id[11:8] ^ 4'h5, id};
  endfunction

  function automatic int unsigned id_of(logic [35:0] word);
    int unsigned id;
    id = word[31:0];
    if (word != word_of(id)) begin
      fail("corrupt word", $sformatf("corrupt word %h", word));
    end
    return id;
  endfunction

  // scoreboard
  int unsigned next_id = 1;
  int unsigned last_out_id = 0;
  int unsigned phase_first_id = 1;
  realtime sample_time [int unsigned];
  realtime take_time [$];
  int accepted = 0;
  int dropped = 0;
  int drops_seen = 0;
  int blocks_out = 0;
  int starved = 0;
  realtime previous_take = 0.0;
  bit drop_position [WRITE_RANGE / 2];
  bit starve_position [READ_RANGE];
  int total_words = 0;
  int total_blocks = 0;
  int total_drops = 0;
  int total_write_wraps = 0;
  int total_read_wraps = 0;

  function automatic int takes_by(realtime limit);
    int low;
    int high;
    low = 0;
    high = take_time.size();
    while (low < high) begin
      int middle;
      middle = (low + high) / 2;
      if (take_time[middle] <= limit) begin
        low = middle + 1;
      end else begin
        high = middle;
      end
    end
    return low;
  endfunction

  // a drop needs a full buffer even by the oldest read pointer the rx side
  // can still hold, three rx cycles back
  function automatic void resolve_drop(int unsigned id);
    int used;
    used = accepted - 2 * takes_by(sample_time[id] - 3.0 * rx_period);
    if (used < ENTRIES) begin
      fail("false full", $sformatf("word %0d dropped with %0d of %0d entries in use", id, used, ENTRIES));
    end
    drop_position[(accepted % WRITE_RANGE) / 2] = 1'b1;
    dropped++;
  endfunction

  function automatic void resolve_accept(int unsigned id);
    int used;
    used = accepted - 2 * takes_by(sample_time[id] + 2.0 * rx_period);
    if (used >= ENTRIES) begin
      fail("overfill", $sformatf("word %0d accepted with %0d of %0d entries in use", id, used, ENTRIES));
    end
    accepted++;
  endfunction

  function automatic void resolve_word(int unsigned id);
    if (id <= last_out_id || id >= next_id || !sample_time.exists(id)) begin
      fail("order", $sformatf("word %0d out of order after word %0d", id, last_out_id));
      return;
    end
    for (int unsigned gap = last_out_id + 1; gap < id; gap++) begin
      resolve_drop(gap);
    end
    resolve_accept(id);
    last_out_id = id;
  endfunction

  // core side
  realtime last_core_edge = 0.0;
  realtime last_idle = 0.0;
  bit visiting_sampled = 1'b0;

  always @(posedge core_clk) begin
    last_core_edge = $realtime;
    visiting_sampled = visiting;
    if (!visiting) begin
      last_idle = $realtime;
    end
  end

  always @(negedge core_clk) begin
    if (read_rst_n) begin
      if (took) begin
        int unsigned first;
        int unsigned second;
        realtime ready;
        realtime start;
        first = id_of(block[71:36]);
        second = id_of(block[35:0]);
        take_time.push_back(last_core_edge);
        resolve_word(first);
        resolve_word(second);
        if (sample_time.exists(second)) begin
          ready = sample_time[second] + 3.0 * rx_period + 8.0 * core_period;
          start = ready;
          if (previous_take > start) begin
            start = previous_take;
          end
          if (last_idle > start) begin
            start = last_idle;
          end
          if (last_core_edge > start + 4.0 * core_period) begin
            fail("false empty", $sformatf("block of word %0d held back %0.3f ns while visited", second, last_core_edge - start));
          end
        end
        previous_take = last_core_edge;
        blocks_out++;
      end else if (visiting_sampled) begin
        starve_position[blocks_out % READ_RANGE] = 1'b1;
        starved++;
      end

      if (drop_event) begin
        drops_seen++;
        if (drops_seen > int'(next_id - phase_first_id) - accepted) begin
          fail("drop event", $sformatf("drop event %0d with only %0d words unaccounted", drops_seen, int'(next_id - phase_first_id) - accepted));
        end
      end
    end
  end

  // crossing values
  logic [WRITE_BITS-1:0] write_crossing;
  logic [READ_BITS-1:0]  read_crossing;
  logic [WRITE_BITS-1:0] write_previous;
  logic [READ_BITS-1:0]  read_previous;
  bit crossing_armed = 1'b0;
  int write_position = 0;
  int read_position = 0;
  int write_steps = 0;
  int read_steps = 0;
  int write_wraps = 0;
  int read_wraps = 0;

  assign write_crossing = dut.u_write_sync.async_in;
  assign read_crossing = dut.u_read_sync.async_in;

  always @(write_crossing) begin
    if (crossing_armed) begin
      int flips;
      int unsigned expected;
      flips = $countones(write_crossing ^ write_previous);
      write_position = (write_position + 1) % WRITE_RANGE;
      expected = symmetric_gray(write_position, WRITE_RANGE, WRITE_BITS);
      if (flips != 1) begin
        fail("flip", $sformatf("write crossing %b to %b flips %0d bits", write_previous, write_crossing, flips));
      end
      if (write_crossing != WRITE_BITS'(expected)) begin
        fail("sequence", $sformatf("write crossing %b, expected %b for entry %0d", write_crossing, WRITE_BITS'(expected), write_position));
      end
      if (write_position == 0) begin
        write_wraps++;
      end
      write_previous = write_crossing;
      write_steps++;
    end
  end

  always @(read_crossing) begin
    if (crossing_armed) begin
      int flips;
      int unsigned expected;
      flips = $countones(read_crossing ^ read_previous);
      read_position = (read_position + 1) % READ_RANGE;
      expected = symmetric_gray(read_position, READ_RANGE, READ_BITS);
      if (flips != 1) begin
        fail("flip", $sformatf("read crossing %b to %b flips %0d bits", read_previous, read_crossing, flips));
      end
      if (read_crossing != READ_BITS'(expected)) begin
        fail("sequence", $sformatf("read crossing %b, expected %b for block %0d", read_crossing, READ_BITS'(expected), read_position));
      end
      if (read_position == 0) begin
        read_wraps++;
      end
      read_previous = read_crossing;
      read_steps++;
    end
  end

  // rx side
  bit rx_active = 1'b0;
  real valid_probability = 1.0;
  int unsigned driven_id = 0;

  function automatic real chance();
    return real'($urandom_range(0, 999_999)) / 1.0e6;
  endfunction

  task automatic send_word();
    @(negedge rx_clk);
    lane_valid = 1'b1;
    lane_data = word_of(next_id);
    driven_id = next_id;
    next_id++;
    @(negedge rx_clk);
    lane_valid = 1'b0;
  endtask

  always @(negedge rx_clk) begin
    if (rx_active) begin
      if (chance() < valid_probability) begin
        lane_valid = 1'b1;
        lane_data = word_of(next_id);
        driven_id = next_id;
        next_id++;
      end else begin
        lane_valid = 1'b0;
        lane_data = $urandom();
      end
    end
  end

  always @(posedge rx_clk) begin
    if (lane_valid && rx_rst_n) begin
      sample_time[driven_id] = $realtime;
    end
  end

  // visiting patterns
  task automatic visit(int cycles, int mode, real probability);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      case (mode)
        0: visiting = 1'b0;
        1: visiting = chance() < probability;
        2: begin
          if (cycle % 8 == 0) begin
            visiting = chance() < probability;
          end
        end
        default: visiting = 1'b1;
      endcase
    end
  endtask

  task automatic drain();
    visit(40 + int'(12.0 * rx_period / core_period), 3, 1.0);
  endtask

  task automatic run_phase(string name, realtime rx, realtime core, int rx_cycles);
    realtime stop;
    real balance;
    real factors [5] = '{0.5, 0.9, 1.0, 1.1, 2.0};

    crossing_armed = 1'b0;
    rx_active = 1'b0;
    lane_valid = 1'b0;
    visiting = 1'b0;
    rx_rst_n = 1'b0;
    read_rst_n = 1'b0;
    rx_period = rx;
    core_period = core;
    repeat (4) @(posedge rx_clk);
    repeat (4) @(posedge core_clk);

    phase_first_id = next_id;
    last_out_id = next_id - 1;
    take_time.delete();
    accepted = 0;
    dropped = 0;
    drops_seen = 0;
    blocks_out = 0;
    starved = 0;
    previous_take = 0.0;
    write_steps = 0;
    read_steps = 0;
    write_wraps = 0;
    read_wraps = 0;

    @(negedge rx_clk);
    rx_rst_n = 1'b1;
    @(negedge core_clk);
    read_rst_n = 1'b1;
    repeat (3) @(posedge rx_clk);

    // pointers start at zero
    if (write_crossing != WRITE_BITS'(symmetric_gray(0, WRITE_RANGE, WRITE_BITS))) begin
      fail("reset value", $sformatf("write crossing %b after reset", write_crossing));
    end
    if (read_crossing != READ_BITS'(symmetric_gray(0, READ_RANGE, READ_BITS))) begin
      fail("reset value", $sformatf("read crossing %b after reset", read_crossing));
    end
    write_previous = write_crossing;
    read_previous = read_crossing;
    write_position = 0;
    read_position = 0;
    crossing_armed = 1'b1;

    // traffic
    stop = $realtime + rx_cycles * rx_period;
    rx_active = 1'b1;
    while ($realtime < stop) begin
      int mode;
      int cycles;
      valid_probability = ($urandom_range(0, 3) == 0) ? 0.7 : 1.0;
      balance = valid_probability * core_period / (2.0 * rx_period);
      mode = $urandom_range(0, 3);
      cycles = $urandom_range(100, 1500);
      case (mode)
        0: visit(cycles, 0, 0.0);
        1: visit(cycles, 1, balance * factors[$urandom_range(0, 4)]);
        2: visit(cycles, 2, balance * factors[$urandom_range(0, 4)] / 8.0);
        default: visit(cycles, 3, 1.0);
      endcase
    end
    rx_active = 1'b0;
    @(negedge rx_clk);
    lane_valid = 1'b0;
    drain();

    // pair off a word left alone
    for (int flush = 0; flush < 3 && last_out_id != next_id - 1; flush++) begin
      send_word();
      drain();
    end
    if (last_out_id != next_id - 1) begin
      fail("words left", $sformatf("words after %0d left in the buffer", last_out_id));
    end
    visiting = 1'b0;
    repeat (8) @(posedge core_clk);

    if (drops_seen != dropped) begin
      fail("drop event", $sformatf("%0d drop events for %0d dropped words", drops_seen, dropped));
    end
    if (write_steps != accepted) begin
      fail("pointer steps", $sformatf("%0d write pointer steps for %0d words", write_steps, accepted));
    end
    if (read_steps != blocks_out) begin
      fail("pointer steps", $sformatf("%0d read pointer steps for %0d blocks", read_steps, blocks_out));
    end
    if (dropped == 0 || starved == 0 || write_wraps < 20) begin
      fail("coverage", $sformatf("phase %s reached too little: %0d drops, %0d empty visits, %0d wraps", name, dropped, starved, write_wraps));
    end
    $display("%s rx %0.4f ns core %0.4f ns: %0d words, %0d blocks, %0d dropped, %0d write wraps, %0d read wraps",
             name, rx, core, accepted, blocks_out, dropped, write_wraps, read_wraps);

    total_words += accepted;
    total_blocks += blocks_out;
    total_drops += dropped;
    total_write_wraps += write_wraps;
    total_read_wraps += read_wraps;
  endtask

  initial begin
    int drop_missed;
    int starve_missed;

    // smallest k of the symmetric sequence
    if ($bits(dut.u_write_sync.async_in) != WRITE_BITS || $bits(dut.u_read_sync.async_in) != READ_BITS) begin
      fail("width", $sformatf("crossing widths %0d and %0d, expected %0d and %0d", $bits(dut.u_write_sync.async_in),
                            $bits(dut.u_read_sync.async_in), WRITE_BITS, READ_BITS));
    end

    run_phase("slow rx", 4.0, 0.7407, 50_000);
    run_phase("quarter rate", 2.95, 0.7407, 50_000);
    run_phase("slow core", 3.2, 1.0, 50_000);

    // full at every block boundary, empty at every block
    drop_missed = 0;
    starve_missed = 0;
    foreach (drop_position[i]) begin
      drop_missed += drop_position[i] ? 0 : 1;
    end
    foreach (starve_position[i]) begin
      starve_missed += starve_position[i] ? 0 : 1;
    end
    if (drop_missed != 0 || starve_missed != 0) begin
      fail("coverage", $sformatf("full missed at %0d write positions, empty at %0d read positions", drop_missed, starve_missed));
    end

    $display("depth %0d: %0d words, %0d blocks, %0d dropped, %0d write wraps, %0d read wraps, %0d errors",
             DEPTH, total_words, total_blocks, total_drops, total_write_wraps, total_read_wraps, errors);
    if (errors != 0) begin
      foreach (errors_of[kind]) begin
        $display("%0d errors of kind %s", errors_of[kind], kind);
      end
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "FAIL time-out");
  end

endmodule
