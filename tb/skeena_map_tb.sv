module skeena_map_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import skeena_tb_pkg::*;

  localparam longint FOREVER = 64'h3FFF_FFFF_FFFF_FFFF;

  // the frames of the four lines start 10 cycles apart, so that the engines
  // refill from the columns at the same time and a pulse that reaches the
  // wrong line is still seen; a slot table is committed in the first 900
  // cycles of a frame, and only while its acceptance up to 300 cycles later
  // would find enough data groups left, so it is expected in force from the
  // next frame start.
  localparam int PULSE_STAGGER = 10;
  localparam int COMMIT_WINDOW = 900;
  localparam int ACCEPT_BOUND = 300;

  localparam int CAL_SLOT = 'h000;
  localparam int CAL_COMMIT = 'h080;
  localparam int CAL_STATUS = 'h081;
  localparam int LANE_CFG = 'h090;
  localparam int LANE_DROP = 'h0A0;
  localparam int CAL_ACTIVE = 'h100;
  localparam int TS_SLOT = 'h00;
  localparam int CTX_CFG = 'h50;
  localparam int TS_COMMIT = 'h60;
  localparam int TS_STATUS = 'h61;
  localparam int WATCHDOG_FRAMES = 'h62;
  localparam int CUT_FRAMES = 'h63;
  localparam int CTX_CM = 'h70;
  localparam int CTX_UNDERRUN = 'h80;
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SCRATCH = 16'h0001;

  // clocks and resets
  localparam real CORE_PERIOD = 0.7407;
  real core_period = CORE_PERIOD;
  logic core_clk = 1'b0;
  logic [3:0] rx_clk = 4'h0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic [3:0] rx_rst_hold = 4'h0;
  logic [3:0] rx_rst_force = 4'hF;
  logic [3:0] rx_rst_n;

  assign rx_rst_n = ~(rx_rst_hold | rx_rst_force);

  // design ports
  logic [287:0] lane_data [4];
  logic [7:0] lane_valid [4];
  logic [3:0] line_fp = 4'h0;
  logic [127:0] line_data [4];
  logic [3:0] line_valid;
  logic [3:0] line_sof;
  logic [3:0] line_jc_valid;
  logic [3:0] line_jc_ctx [4];
  logic [7:0] line_jc_cm [4];
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = 16'h0000;
  logic [31:0] reg_wdata = 32'h0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [52:0] scan_out;

  skeena_map dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk0        (rx_clk[0]),
    .rx_clk1        (rx_clk[1]),
    .rx_clk2        (rx_clk[2]),
    .rx_clk3        (rx_clk[3]),
    .rx_rst_n0      (rx_rst_n[0]),
    .rx_rst_n1      (rx_rst_n[1]),
    .rx_rst_n2      (rx_rst_n[2]),
    .rx_rst_n3      (rx_rst_n[3]),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .lane_data0     (lane_data[0]),
    .lane_data1     (lane_data[1]),
    .lane_data2     (lane_data[2]),
    .lane_data3     (lane_data[3]),
    .lane_valid0    (lane_valid[0]),
    .lane_valid1    (lane_valid[1]),
    .lane_valid2    (lane_valid[2]),
    .lane_valid3    (lane_valid[3]),
    .line_fp0       (line_fp[0]),
    .line_data0     (line_data[0]),
    .line_valid0    (line_valid[0]),
    .line_sof0      (line_sof[0]),
    .line_jc_valid0 (line_jc_valid[0]),
    .line_jc_ctx0   (line_jc_ctx[0]),
    .line_jc_cm0    (line_jc_cm[0]),
    .line_fp1       (line_fp[1]),
    .line_data1     (line_data[1]),
    .line_valid1    (line_valid[1]),
    .line_sof1      (line_sof[1]),
    .line_jc_valid1 (line_jc_valid[1]),
    .line_jc_ctx1   (line_jc_ctx[1]),
    .line_jc_cm1    (line_jc_cm[1]),
    .line_fp2       (line_fp[2]),
    .line_data2     (line_data[2]),
    .line_valid2    (line_valid[2]),
    .line_sof2      (line_sof[2]),
    .line_jc_valid2 (line_jc_valid[2]),
    .line_jc_ctx2   (line_jc_ctx[2]),
    .line_jc_cm2    (line_jc_cm[2]),
    .line_fp3       (line_fp[3]),
    .line_data3     (line_data[3]),
    .line_valid3    (line_valid[3]),
    .line_sof3      (line_sof[3]),
    .line_jc_valid3 (line_jc_valid[3]),
    .line_jc_ctx3   (line_jc_ctx[3]),
    .line_jc_cm3    (line_jc_cm[3]),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (53'd0),
    .scan_out       (scan_out)
  );

  // scoreboard
  gfp_receiver receivers [32];
  line_monitor monitors [4];
  longint cycle = 0;
  string test_name = "workload";

  initial begin
    for (int c = 0; c < 32; c++)
      receivers[c] = new(c);
    for (int l = 0; l < 4; l++) begin
      monitors[l] = new(l);
      for (int c = 0; c < 32; c++)
        monitors[l].receivers[c] = receivers[c];
    end
  end

  // clocks: rx and reg phases are unrelated to the core clock and to each
  // other. Every delay of the bench is a nonzero constant, so that the
  // simulator needs no scheduling of zero delays; the core period is
  // therefore fixed, and a run that asks for another one fails.
  initial begin
    if ($value$plusargs("period_ns=%f", core_period) && (core_period < CORE_PERIOD - 0.0001 || core_period > CORE_PERIOD + 0.0001))
      fail($sformatf("the bench runs core_clk at %.4f ns only, not at %.4f ns", CORE_PERIOD, core_period));
    forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  end

  // the four rx clocks run in phase: no logic crosses between them, and the
  // simulator then evaluates one rx edge where it would evaluate four. They
  // are high for 1.6 ns of their 4.0, so that the lane inputs, which change
  // 1.6 ns after the rising edge, change at the falling one and cost the
  // simulator no time step of their own.
  initial begin
    #2.45;
    forever begin
      rx_clk = 4'hF;
      #1.6;
      rx_clk = 4'h0;
      for (int p = 0; p < 4; p++)
        drive_partition(p);
      #2.4;
    end
  end

  initial begin
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // the top's core logic is reset by the fourth core_clk edge that finds
  // core_rst_n low, as it leaves reset at the fourth after the release
  int core_edges_in_reset = 0;

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    now_cycle = cycle;
    core_edges_in_reset = core_rst_n ? 0 : core_edges_in_reset + 1;
  end

  // run watchdog
  initial begin
    #400000;
    fail("run watchdog expired");
    $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  end

  // client lanes

  int client_rate [32];
  int client_slots [32];
  int client_n [32];
  logic [15:0] client_type [32];
  int client_line [32];
  int client_ts [32];
  int client_ctx [32];
  bit client_traffic [32];
  int rate_phase [32];
  longint idle_count [32];
  int rx_reset_request [4];
  int rx_reset_left [4];
  int rx_accept_left [4];
  longint rx_reset_cycle [4];
  longint rx_reset_sent [32];
  longint rx_accept_index [32];
  longint sent_history [32][$];

  initial begin
    for (int c = 0; c < 32; c++) begin
      client_traffic[c] = 0;
      rate_phase[c] = (c * 37717) % 100000;
      idle_count[c] = 0;
      rx_accept_index[c] = -1;
    end
    for (int p = 0; p < 4; p++) begin
      rx_reset_request[p] = 0;
      rx_reset_left[p] = 0;
      rx_accept_left[p] = 0;
      lane_data[p] = '0;
      lane_valid[p] = '0;
    end
  end

  // inputs change 1.6 ns after the rx edge; an rx reset requested here lasts
  // exactly four rx cycles, and the word sampled at the third rx edge after
  // the release is the first that must be accepted. Every running lane
  // offers a word at each of the first three edges, so that one taken while
  // the rx domain is still in reset shows as a character too many.
  function automatic void drive_partition(int p);
    logic [287:0] data;
    logic [7:0] valid;
    bit accept_due;
    bit release_edge;
    bit word;
    int c;

    accept_due = 0;
    release_edge = 0;
    if (rx_reset_request[p] != 0) begin
      rx_rst_hold[p] = 1'b1;
      rx_reset_request[p] = 0;
      rx_reset_left[p] = 4;
      rx_reset_cycle[p] = cycle;
      for (int l = 0; l < 8; l++)
        rx_reset_sent[8 * p + l] = receivers[8 * p + l].sent;
    end else if (rx_reset_left[p] > 0) begin
      rx_reset_left[p]--;
      if (rx_reset_left[p] == 0) begin
        rx_rst_hold[p] = 1'b0;
        rx_accept_left[p] = 3;
      end
    end
    if (rx_accept_left[p] > 0) begin
      rx_accept_left[p]--;
      release_edge = 1;
      accept_due = rx_accept_left[p] == 0;
    end

    for (int l = 0; l < 8; l++) begin
      c = 8 * p + l;
      word = 0;
      if (client_traffic[c]) begin
        rate_phase[c] += client_rate[c];
        if (rate_phase[c] >= 100000) begin
          rate_phase[c] -= 100000;
          word = 1;
        end
        if (release_edge)
          word = 1;
        if (accept_due) begin
          rx_accept_index[c] = receivers[c].sent;
          receivers[c].allow(rx_reset_cycle[p], cycle + 6 * FRAME_CYCLES, rx_reset_sent[c] - INGRESS_DEPTH - 8,
                             receivers[c].sent, receivers[c].sent, 0);
        end
      end
      if (word) begin
        for (int k = 0; k < 4; k++)
          data[36 * l + 9 * (3 - k) +: 9] = client_char(c, receivers[c].sent + k);
        receivers[c].sent += 4;
      end else begin
        data[36 * l +: 36] = idle_lane_bits(c, idle_count[c]);
        idle_count[c]++;
      end
      valid[l] = word;
    end

    lane_data[p] = data;
    lane_valid[p] = valid;
  endfunction

  // frame pulses: a pulse is driven 0.3 ns after an edge and sampled at the next

  bit pulses_on = 0;
  longint pulse_next [4];
  bit pulse_skip [4];
  longint pulse_extra [4];

  initial begin
    for (int l = 0; l < 4; l++) begin
      pulse_next[l] = 0;
      pulse_skip[l] = 0;
      pulse_extra[l] = 0;
    end
  end

  // the cycle count may or may not have advanced at this edge, so a pulse
  // due at either of the next two edges wakes the driver
  function automatic bit pulse_near();
    if (line_fp != 4'h0)
      return 1;
    for (int l = 0; l < 4; l++) begin
      if (pulses_on && pulse_next[l] - cycle >= 0 && pulse_next[l] - cycle <= 2)
        return 1;
      if (pulse_extra[l] != 0 && pulse_extra[l] - cycle >= 0 && pulse_extra[l] - cycle <= 2)
        return 1;
    end
    return 0;
  endfunction

  // the driver sleeps between pulses, which saves the simulator a time step
  // in every core cycle, and is woken by an event rather than by the clock,
  // which saves resuming it at every edge
  event pulse_wake;

  always @(posedge core_clk)
    if (pulse_near())
      ->pulse_wake;

  initial forever begin
    @(pulse_wake);
    #0.3;
    for (int l = 0; l < 4; l++) begin
      logic fire;
      fire = 1'b0;
      if (pulses_on && cycle + 1 == pulse_next[l]) begin
        pulse_next[l] += FRAME_CYCLES;
        if (pulse_skip[l])
          pulse_skip[l] = 0;
        else
          fire = 1'b1;
      end
      if (pulse_extra[l] != 0 && cycle + 1 == pulse_extra[l]) begin
        fire = 1'b1;
        pulse_extra[l] = 0;
      end
      line_fp[l] = fire;
      if (fire && monitors[l] != null)
        monitors[l].note_pulse(cycle + 1);
    end
  end

  task automatic start_pulses(longint first);
    for (int l = 0; l < 4; l++) begin
      pulse_next[l] = first + PULSE_STAGGER * l;
      pulse_skip[l] = 0;
      pulse_extra[l] = 0;
    end
    pulses_on = 1;
  endtask

  // line outputs, sampled mid-cycle; the monitors judge them from the
  // release of the core reset, and before it they must be quiet once the
  // reset has acted. Until then they hold what the start state left.
  bit lines_loud_reported = 0;

  always @(negedge core_clk) begin
    if (core_rst_n)
      lines_loud_reported = 0;
    else if (core_edges_in_reset >= 4 && (line_valid | line_sof | line_jc_valid) !== 4'h0 && !lines_loud_reported) begin
      fail($sformatf("line_valid %b, line_sof %b, line_jc_valid %b while core_rst_n is in reset",
                     line_valid, line_sof, line_jc_valid));
      lines_loud_reported = 1;
    end
    for (int l = 0; l < 4; l++)
      if (monitors[l] != null)
        monitors[l].sample(cycle, line_valid[l], line_sof[l], line_data[l],
                           line_jc_valid[l], line_jc_ctx[l], line_jc_cm[l]);
    if (cycle % FRAME_CYCLES == 0)
      for (int c = 0; c < 32; c++)
        if (receivers[c] != null)
          sent_history[c].push_back(receivers[c].sent);
  end

  // register port: inputs change and reg_ack is sampled 5 ns after the edge

  // reg_ack holds what the start state left until a reset has acted on it,
  // two reg_clk edges into reg_rst_n or three into core_rst_n, and is judged
  // from then on
  bit reg_judged = 0;
  bit reg_xcheck = 0;
  int reg_reset_edges = 0;
  int core_reset_edges = 0;
  logic req_at_edge = 1'b0;
  logic req_before_edge = 1'b0;
  logic ack_before = 1'b0;
  longint reg_accesses = 0;
  int ack_rise_edges = 0;
  int ack_fall_edges = 0;

  always @(posedge reg_clk) begin
    reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
    if (reg_reset_edges >= 2 || core_reset_edges >= 3)
      reg_judged = 1;
    req_before_edge = req_at_edge;
    req_at_edge = reg_req;
  end

  always @(negedge reg_clk) begin
    if (reg_judged) begin
      if (reg_xcheck && $isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (reg_ack === 1'b1 && (reg_reset_edges >= 2 || core_reset_edges >= 3))
        fail($sformatf("reg_ack is 1 while %s is in reset", reg_reset_edges >= 2 ? "reg_rst_n" : "core_rst_n"));
      if (reg_ack === 1'b1 && ack_before !== 1'b1 && req_at_edge !== 1'b1 && req_before_edge !== 1'b1)
        fail("reg_ack rose with no request open");
    end
    ack_before = reg_ack;
  end

  function automatic logic [31:0] junk_word();
    logic [63:0] h;
    h = mix64(64'(reg_accesses) ^ 64'h0F1E2D3C4B5A6978);
    return h[31:0];
  endfunction

  typedef struct {
    bit write;
    logic [15:0] addr;
    logic [31:0] wdata;
    int linger;
  } reg_op_t;

  reg_op_t reg_queue [$];
  longint reg_issued = 0;
  longint reg_completed = 0;
  bit reg_done = 0;
  logic [31:0] reg_result = 32'h0;

  // outcome of each transfer by its ticket, for runs in which two threads queue
  bit reg_done_of [longint];
  logic [31:0] reg_result_of [longint];

  event reg_queued;
  event reg_finished;

  // cycle at which the last request rose, and its ticket
  longint reg_raised_cycle = 0;
  longint reg_raised_ticket = 0;
  event reg_raised;

  // the one requester: every transfer is carried out here, in queue order;
  // a transfer that a reset catches open is dropped
  initial begin
    reg_op_t op;
    int waited;
    logic [31:0] junk;
    forever begin
      while (reg_queue.size() == 0)
        @(reg_queued);
      op = reg_queue.pop_front();
      reg_done = 0;
      reg_result = '0;
      @(negedge reg_clk);
      reg_write = op.write;
      reg_addr = op.addr;
      reg_wdata = op.wdata;
      reg_req = 1'b1;
      reg_accesses++;
      reg_raised_cycle = cycle;
      reg_raised_ticket = reg_completed + 1;
      ->reg_raised;

      waited = 0;
      while (1) begin
        @(negedge reg_clk);
        waited++;
        if (!reg_rst_n || !core_rst_n)
          break;
        if (reg_ack === 1'b1) begin
          reg_done = 1;
          reg_result = reg_rdata;
          ack_rise_edges = waited;
          repeat (op.linger) @(negedge reg_clk);
          waited += op.linger;
          break;
        end
        if (waited > 400) begin
          fail($sformatf("register access to 0x%04h got no reg_ack", op.addr));
          break;
        end
      end

      junk = junk_word();
      reg_req = 1'b0;
      reg_write = junk[0];
      reg_addr = junk[31:16];
      reg_wdata = junk ^ 32'h5555AAAA;

      while (reg_done && reg_ack !== 1'b0) begin
        @(negedge reg_clk);
        waited++;
        if (!reg_rst_n || !core_rst_n)
          break;
        if (waited > 800) begin
          fail($sformatf("reg_ack stays 1 after the request to 0x%04h fell", op.addr));
          break;
        end
      end
      ack_fall_edges = waited;
      reg_done_of[reg_completed + 1] = reg_done;
      reg_result_of[reg_completed + 1] = reg_result;
      reg_completed++;
      ->reg_finished;
    end
  end

  // linger keeps reg_req high for that many reg_clk cycles after reg_ack rises
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit done, input int linger = 0);
    longint ticket;
    reg_op_t op;
    op.write = write;
    op.addr = addr;
    op.wdata = wdata;
    op.linger = linger;
    reg_issued++;
    ticket = reg_issued;
    reg_queue.push_back(op);
    ->reg_queued;
    while (reg_completed < ticket)
      @(reg_finished);
    rdata = reg_result_of[ticket];
    done = reg_done_of[ticket];
    reg_result_of.delete(ticket);
    reg_done_of.delete(ticket);
  endtask

  task automatic reg_write32(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit done;
    reg_access(1'b1, addr, data, unused, done);
    if (!done)
      fail($sformatf("write of 0x%08h to 0x%04h was dropped", data, addr));
  endtask

  task automatic reg_read32(input logic [15:0] addr, output logic [31:0] data);
    bit done;
    reg_access(1'b0, addr, 32'h0, data, done);
    if (!done)
      fail($sformatf("read of 0x%04h was dropped", addr));
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read32(addr, value);
    if (value !== expected)
      fail($sformatf("%s (0x%04h) reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  function automatic logic [15:0] part_addr(int p, int a);
    return 16'(32'h1000 + 32'h400 * p + a);
  endfunction

  function automatic logic [15:0] line_addr(int l, int a);
    return 16'(32'h2000 + 32'h100 * l + a);
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  // configuration: what the bench wants, and what the design's shadow holds

  logic [3:0] cal_want [4][80];
  logic [3:0] cal_dut [4][80];
  logic [3:0] cal_active [4][80];
  logic [31:0] lane_cfg_want [4][8];
  logic [31:0] lane_cfg_dut [4][8];
  int lane_n_use [4][8];
  int lane_carried [4][8];
  logic [4:0] ts_want [4][80];
  logic [4:0] ts_dut [4][80];
  logic [31:0] ctx_want [4][16];
  logic [31:0] ctx_dut [4][16];

  // frame start at which each line's last accepted slot table swaps in
  longint swap_due [4];

  // loop bounds of the run tasks are variables, so that Verilator does not
  // unroll loops around register transfers into every call site
  int client_count = 32;
  int partition_count = 4;
  int line_count = 4;
  int lane_count = 8;
  int context_count = 16;
  int slot_count = 80;
  int sweep_steps = 12;
  int sample_frames = 5;
  // the Cm law holds the fill about 20 words higher since it samples late
  // in the frame, and a window of the workload that opened five frames after
  // the calendar read 53.95 Gb/s while the FC-800 buffers still filled
  int warm_frames = 10;
  int window_frames = 4;
  int sampled_clients = 4;
  int unlisted_count = 8;
  int free_needed = 7;
  int moved_slots = 5;
  int run_count = 6;
  int polls_allowed = 60;
  int stagger_count = 2;

  function automatic void clear_shadow_copies();
    for (int i = 0; i < line_count; i++) begin
      for (int s = 0; s < slot_count; s++) begin
        cal_dut[i][s] = '0;
        cal_active[i][s] = '0;
        ts_dut[i][s] = '0;
      end
      for (int l = 0; l < lane_count; l++) begin
        lane_cfg_dut[i][l] = 32'h7;
        lane_n_use[i][l] = 8;
        lane_carried[i][l] = 0;
      end
      for (int x = 0; x < context_count; x++)
        ctx_dut[i][x] = '0;
    end
  endfunction

  bit lane_defaults = 0;

  // the k-th client of a line gets context context_first[line] +
  // context_step x k, modulo 16, and its slots from slot 5k on
  int context_step = 1;
  int context_first [4] = '{0, 0, 0, 0};

  function automatic void plan_reset();
    lane_defaults = 0;
    context_step = 1;
    for (int i = 0; i < line_count; i++)
      context_first[i] = 0;
    for (int c = 0; c < client_count; c++) begin
      client_rate[c] = 0;
      client_slots[c] = 0;
      client_n[c] = 8;
      client_type[c] = {8'h03, 3'b000, c[4:0]};
      client_line[c] = -1;
      client_ts[c] = 0;
      client_ctx[c] = -1;
    end
    for (int i = 0; i < line_count; i++) begin
      for (int s = 0; s < slot_count; s++) begin
        cal_want[i][s] = '0;
        ts_want[i][s] = '0;
      end
      for (int l = 0; l < lane_count; l++)
        lane_cfg_want[i][l] = 32'h7;
      for (int x = 0; x < context_count; x++)
        ctx_want[i][x] = '0;
    end
  endfunction

  function automatic void plan_client(int c, int rate, int slots, int n, int line, int ts);
    client_rate[c] = rate;
    client_slots[c] = slots;
    client_n[c] = n;
    client_line[c] = line;
    client_ts[c] = ts;
  endfunction

  // the GFP rate rounded down, so that the fill sampled late in the frame
  // settles within one step of Cm above 32 words
  function automatic int nominal_cm(int c);
    longint bytes;
    longint cm;
    bytes = longint'(client_slots[c]) * FRAME_CYCLES * (67 * client_n[c] + 8) / (640 * longint'(client_n[c]));
    cm = bytes / client_ts[c];
    return (cm > 190) ? 190 : int'(cm);
  endfunction

  function automatic logic [31:0] lane_cfg_value(int c);
    logic [3:0] n_field;
    logic [2:0] class_field;
    n_field = 4'(client_n[c] - 1);
    class_field = 3'(rate_class(client_rate[c]));
    return {client_type[c], 9'b0, class_field, n_field};
  endfunction

  function automatic int free_slot_from(bit used [80], int start);
    int s;
    s = start % 80;
    while (used[s])
      s = (s + 1) % 80;
    return s;
  endfunction

  function automatic void ts_used_into(int line, output bit used [80]);
    for (int s = 0; s < 80; s++)
      used[s] = ts_want[line][s][4];
  endfunction

  function automatic void plan_calendar(int p);
    bit used [80];
    int s;
    int c;
    for (int i = 0; i < slot_count; i++) begin
      used[i] = 0;
      cal_want[p][i] = '0;
    end
    for (int size = 80; size >= 1; size--) begin
      for (int l = 0; l < lane_count; l++) begin
        c = 8 * p + l;
        if (client_slots[c] != size)
          continue;
        for (int i = 0; i < size; i++) begin
          s = free_slot_from(used, l + 3 + (i * 80) / size);
          used[s] = 1;
          cal_want[p][s] = {1'b1, 3'(l)};
        end
      end
    end
    for (int l = 0; l < lane_count; l++) begin
      c = 8 * p + l;
      lane_cfg_want[p][l] = (client_slots[c] > 0 && !lane_defaults) ? lane_cfg_value(c) : 32'h7;
    end
  endfunction

  function automatic void plan_line(int line);
    bit used [80];
    int k;
    int x;
    int s;
    for (int i = 0; i < slot_count; i++) begin
      used[i] = 0;
      ts_want[line][i] = '0;
    end
    for (int i = 0; i < context_count; i++)
      ctx_want[line][i] = '0;
    k = 0;
    for (int c = 0; c < client_count; c++) begin
      if (client_line[c] != line)
        continue;
      x = (context_first[line] + context_step * k) % 16;
      client_ctx[c] = x;
      for (int i = 0; i < client_ts[c]; i++) begin
        s = free_slot_from(used, k * 5 + (i * 80) / client_ts[c]);
        used[s] = 1;
        ts_want[line][s] = {1'b1, 4'(x)};
      end
      ctx_want[line][x] = {1'b1, 10'b0, 5'(c), 8'b0, 8'(nominal_cm(c))};
      k++;
    end
  endfunction

  function automatic void plan_build();
    for (int p = 0; p < partition_count; p++)
      plan_calendar(p);
    for (int l = 0; l < line_count; l++)
      plan_line(l);
  endfunction

  task automatic write_partition(int p);
    for (int l = 0; l < lane_count; l++) begin
      if (lane_cfg_want[p][l] !== lane_cfg_dut[p][l]) begin
        reg_write32(part_addr(p, LANE_CFG + l), lane_cfg_want[p][l]);
        lane_cfg_dut[p][l] = lane_cfg_want[p][l];
      end
    end
    for (int s = 0; s < slot_count; s++) begin
      if (cal_want[p][s] !== cal_dut[p][s]) begin
        reg_write32(part_addr(p, CAL_SLOT + s), {28'b0, cal_want[p][s]});
        cal_dut[p][s] = cal_want[p][s];
      end
    end
  endtask

  logic [2:0] cal_expect [4];

  // cycles that bound when a calendar swapped in: its commit or the last
  // status read that still showed it pending, and the read that found it done
  longint cal_committed [4];
  longint cal_pending_seen [4];
  longint cal_running [4];

  // CAL_COMMIT; the verdict follows the rules of the specification. An
  // accepted table brings its N and carried fills into use, and the
  // receivers expect the new N from the lane's next frame
  task automatic commit_partition(int p);
    int lane_n [8];
    int lane_class [8];
    int carried_next [8];
    for (int l = 0; l < lane_count; l++) begin
      lane_n[l] = int'(lane_cfg_dut[p][l][3:0]) + 1;
      lane_class[l] = int'(lane_cfg_dut[p][l][6:4]);
    end
    cal_expect[p] = table_rules::calendar_verdict(cal_dut[p], cal_active[p], lane_n, lane_class,
                                                  lane_n_use[p], lane_carried[p], carried_next);
    if (cal_expect[p] == 3'b000) begin
      cal_active[p] = cal_dut[p];
      for (int l = 0; l < lane_count; l++) begin
        if (receivers[8 * p + l].active)
          receivers[8 * p + l].follow_n(lane_n[l]);
        lane_n_use[p][l] = lane_n[l];
        lane_carried[p][l] = carried_next[l];
      end
    end
    reg_write32(part_addr(p, CAL_COMMIT), 32'h1);
    cal_committed[p] = cycle;
  endtask

  // CAL_STATUS once the check and swap are over
  task automatic check_partition(int p);
    bit done;
    cal_pending_seen[p] = cal_committed[p];
    done = 0;
    for (int polls = 0; !done && polls < polls_allowed; polls++)
      poll_partition(p, done);
    if (!done)
      fail($sformatf("partition %0d: CAL_STATUS bit 0 stays set after CAL_COMMIT", p));
  endtask

  task automatic write_line(int line);
    for (int x = 0; x < context_count; x++) begin
      if (ctx_want[line][x] !== ctx_dut[line][x]) begin
        reg_write32(line_addr(line, CTX_CFG + x), ctx_want[line][x]);
        ctx_dut[line][x] = ctx_want[line][x];
      end
    end
    for (int s = 0; s < slot_count; s++) begin
      if (ts_want[line][s] !== ts_dut[line][s]) begin
        reg_write32(line_addr(line, TS_SLOT + s), {27'b0, ts_want[line][s]});
        ts_dut[line][s] = ts_want[line][s];
      end
    end
  endtask

  // TS_COMMIT early in the line's frame, so the swap is at the next frame start
  task automatic commit_line(int line);
    slot_table swapped;
    longint deadline;
    bit accepted;

    accepted = table_rules::slot_table_accepted(ts_dut[line], ctx_dut[line]);
    deadline = cycle + 3 * FRAME_CYCLES;
    while (accepted && !in_commit_window(line) && cycle < deadline)
      @(negedge core_clk);
    if (cycle >= deadline)
      fail($sformatf("line %0d: no frame start to commit the slot table after", line));
    reg_write32(line_addr(line, TS_COMMIT), 32'h1);
    if (accepted) begin
      swapped = new();
      swapped.load(ts_dut[line], ctx_dut[line]);
      monitors[line].set_pending(swapped, cycle);
      swap_due[line] = pulse_next[line];
    end
  endtask

  task automatic check_line_status(int line, bit wait_swap);
    logic [31:0] status;
    bit accepted;
    int polls;

    accepted = table_rules::slot_table_accepted(ts_dut[line], ctx_dut[line]);
    polls = 0;
    do begin
      reg_read32(line_addr(line, TS_STATUS), status);
      polls++;
    end while (polls < 40 && (accepted ? (!status[1] || status[2] || (wait_swap && status[0]))
                                       : (!status[2] || status[1] || status[0])));
    if (accepted && (!status[1] || status[2] || (wait_swap && status[0])))
      fail($sformatf("line %0d: slot table should be accepted, TS_STATUS 0x%08h", line, status));
    if (!accepted && (!status[2] || status[1] || status[0]))
      fail($sformatf("line %0d: slot table should be rejected, TS_STATUS 0x%08h", line, status));
  endtask

  function automatic bit in_commit_window(int line);
    return monitors[line].in_frame && cycle - monitors[line].sof_cycle < COMMIT_WINDOW
           && monitors[line].swap_next_frame(cycle + ACCEPT_BOUND);
  endfunction

  task automatic commit_lines(logic [3:0] which);
    logic [3:0] left;
    left = which;
    while (left != 0) begin
      for (int l = 0; l < line_count; l++) begin
        if (left[l] && (!table_rules::slot_table_accepted(ts_dut[l], ctx_dut[l]) || in_commit_window(l))) begin
          commit_line(l);
          left[l] = 1'b0;
        end
      end
      @(negedge core_clk);
    end
    for (int l = 0; l < line_count; l++)
      if (which[l])
        check_line_status(l, 0);
  endtask

  // set for the clients that restart after a core reset
  bit fresh_restart = 0;

  function automatic void arm_client(int c);
    receivers[c].active = 1;
    receivers[c].expected_n = lane_defaults ? 8 : client_n[c];
    receivers[c].expected_type = lane_defaults ? 16'h0000 : client_type[c];
    receivers[c].restart(receivers[c].sent, FOREVER);
    if (fresh_restart)
      receivers[c].expect_fresh();
  endfunction

  // receivers follow every planned client; framing faults count once traffic runs
  task automatic arm_receivers();
    for (int c = 0; c < client_count; c++)
      if (client_line[c] >= 0 && client_rate[c] != 0 && !receivers[c].active)
        arm_client(c);
  endtask

  bit counters_cleared = 0;

  task automatic clear_counters();
    logic [31:0] value;
    counters_cleared = 1;
    for (int c = 0; c < client_count; c++) begin
      if (!receivers[c].active || client_line[c] < 0 || client_ctx[c] < 0)
        continue;
      reg_read32(16'h3000 + 16'(c), value);
      reg_read32(line_addr(client_line[c], CTX_UNDERRUN + client_ctx[c]), value);
    end
  endtask

  longint traffic_first [32];

  function automatic void start_client(int c);
    receivers[c].loose_until = cycle;
    traffic_first[c] = receivers[c].sent;
    client_traffic[c] = 1;
  endfunction

  // resets

  // a run starts the frame pulses itself, 120 cycles after the reset or
  // with its first bring-up
  longint released_cycle;

  task automatic start_pulses_after_reset();
    start_pulses(released_cycle + 120);
  endtask

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    rx_rst_force = 4'hF;
    for (int l = 0; l < line_count; l++)
      monitors[l].reset_begin();
    #60;
    @(posedge reg_clk);
    #1;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    rx_rst_force = 4'h0;
    for (int l = 0; l < line_count; l++)
      monitors[l].reset_end(cycle);
    released_cycle = cycle;
    clear_shadow_copies();
    wait_cycles(20);
    reg_xcheck = 1;
  endtask

  function automatic void core_reset_asserted();
    for (int l = 0; l < line_count; l++)
      monitors[l].reset_begin();
    clear_shadow_copies();
  endfunction

  function automatic void core_reset_released();
    for (int l = 0; l < line_count; l++)
      monitors[l].reset_end(cycle);
  endfunction

  // a point of the pulse schedule with no pulse near, for a core reset
  task automatic wait_quiet_point();
    bit quiet;
    quiet = 0;
    while (!quiet) begin
      @(negedge core_clk);
      quiet = 1;
      for (int l = 0; l < line_count; l++)
        if (pulse_next[l] - cycle < 150 || pulse_next[l] - cycle > FRAME_CYCLES - 20)
          quiet = 0;
    end
  endtask

  // until client c has recovered the character at index, for at most the
  // given number of frames
  task automatic wait_recovered(int c, longint index, int frames);
    longint deadline;
    deadline = cycle + frames * FRAME_CYCLES;
    while (receivers[c].next_index <= index && cycle < deadline)
      @(negedge core_clk);
    if (receivers[c].next_index <= index)
      fail($sformatf("client %0d: character %0d not recovered within %0d frames", c, index, frames));
  endtask

  // end of run

  task automatic check_progress();
    int lag;
    int last;
    longint due;
    for (int c = 0; c < client_count; c++) begin
      if (!receivers[c].active || !client_traffic[c])
        continue;
      if (!receivers[c].in_sync)
        fail($sformatf("client %0d: stream not delineated at the end of the run", c));
      lag = (client_ts[c] <= 2) ? 7 : 4;
      last = sent_history[c].size() - 1 - lag;
      if (last < 0)
        continue;
      due = sent_history[c][last];
      if (receivers[c].next_index < due)
        fail($sformatf("client %0d: %0d characters recovered, %0d were sent %0d frames before the end",
                       c, receivers[c].next_index, due, lag));
    end
  endtask

  // drop and underrun counts since reset, to tell a design fault from a
  // counted one when a run fails
  task automatic dump_counters();
    logic [31:0] drops;
    logic [31:0] underruns;
    for (int c = 0; c < client_count; c++) begin
      if (!receivers[c].active || client_line[c] < 0 || client_ctx[c] < 0)
        continue;
      reg_read32(16'h3000 + 16'(c), drops);
      reg_read32(line_addr(client_line[c], CTX_UNDERRUN + client_ctx[c]), underruns);
      note($sformatf("client %0d: CLIENT_DROP %0d, CTX_UNDERRUN %0d since %s", c, drops, underruns,
                     counters_cleared ? "traffic started" : "reset"));
    end
  endtask

  task automatic finish_run();
    check_progress();
    if (error_count != 0)
      dump_counters();
    for (int l = 0; l < line_count; l++)
      note($sformatf("line %0d: %0d frames, %0d by watchdog, %0d cut, longest pulse to word 0 %0d cycles",
                     l, monitors[l].frames, monitors[l].watchdog_frames, monitors[l].cut_frames, monitors[l].max_latency));
    for (int c = 0; c < client_count; c++)
      if (receivers[c].active)
        note($sformatf("client %0d: %0d characters, %0d superblocks, %0d pad blocks, %0d gaps, %0d framing faults",
                       c, receivers[c].chars_ok, receivers[c].superblocks_ok, receivers[c].pad_blocks,
                       receivers[c].gaps, receivers[c].framing_faults));
    note($sformatf("%0d register accesses, %0d core cycles", reg_accesses, cycle));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", error_count);
    $finish;
  endtask

  // CLIENT_DROP of an overflowing client, read twice at once: the second read
  // finds only the words dropped in between
  task automatic check_drop_cleared(int c);
    logic [31:0] value;
    logic [31:0] first;
    reg_read32(16'h3000 + 16'(c), first);
    if (first == 0)
      fail($sformatf("CLIENT_DROP[%0d] is 0 after its buffer overflowed for frames", c));
    reg_read32(16'h3000 + 16'(c), value);
    if (value > 16 || value >= first)
      fail($sformatf("CLIENT_DROP[%0d] is %0d when read again at once, after %0d", c, value, first));
  endtask

  // runs

  task automatic wait_swaps();
    bit pending;
    do begin
      @(negedge core_clk);
      pending = 0;
      for (int l = 0; l < line_count; l++)
        if (monitors[l].pending_valid)
          pending = 1;
    end while (pending);
  endtask

  // FC-400 on lane 0 of each partition named, 1GbE on lane 5 of partition 1
  // and FC-200 on lane 6 of partition 3
  task automatic plan_basic(logic [3:0] partitions);
    plan_reset();
    lane_defaults = 1;
    for (int p = 0; p < partition_count; p++)
      if (partitions[p])
        plan_client(8 * p, RATE_FC400, 4, 8, p, 4);
    if (partitions[1])
      plan_client(13, RATE_GBE, 1, 8, 2, 1);
    if (partitions[3])
      plan_client(30, RATE_FC200, 2, 8, 0, 2);
    plan_build();
  endtask

  // bring-up

  function automatic void plan_sets(output logic [3:0] partitions, output logic [3:0] lines);
    partitions = 4'h0;
    lines = 4'h0;
    for (int c = 0; c < client_count; c++) begin
      if (client_line[c] >= 0) begin
        lines[client_line[c]] = 1'b1;
        partitions[c / 8] = 1'b1;
      end
    end
  endfunction

  // GFP words that a lane's calendar slots make in a frame
  function automatic real words_per_frame(int c);
    int n;
    n = lane_defaults ? 8 : client_n[c];
    return real'(client_slots[c]) * real'(FRAME_CYCLES) / 640.0 * (67.0 + 8.0 / real'(n)) / 8.0;
  endfunction

  // words that a client's context takes from its buffer in the longest gap
  // between two visits of its lane
  function automatic real gap_words(int c);
    int p;
    int last;
    int gap;
    int longest;
    p = c / 8;
    last = -1;
    longest = 0;
    for (int s = 0; s < 2 * slot_count; s++) begin
      if (cal_want[p][s % 80] == {1'b1, 3'(c % 8)}) begin
        gap = s - last;
        if (last >= 0 && gap > longest)
          longest = gap;
        last = s;
      end
    end
    return words_per_frame(c) * real'(8 * longest) / real'(FRAME_CYCLES);
  endfunction

  // a partition with a client of one or two calendar slots starts its
  // calendar first, one with an FC-800 lane last
  function automatic bit early_calendar(int p);
    for (int l = 0; l < lane_count; l++)
      if (client_slots[8 * p + l] > 0 && client_slots[8 * p + l] <= 2 && client_line[8 * p + l] >= 0)
        return 1;
    return 0;
  endfunction

  function automatic bit late_calendar(int p);
    for (int l = 0; l < lane_count; l++)
      if (words_per_frame(8 * p + l) > 120.0 && words_per_frame(8 * p + l) < 300.0 && client_line[8 * p + l] >= 0)
        return 1;
    return 0;
  endfunction

  longint traffic_due [32];

  // traffic of a client starts as soon as its calendar runs, if its buffer
  // will hold no more than 112 words when the slot table swaps in, and more
  // than its context takes in half the gap between two visits; otherwise it
  // waits a frame past the swap, for the buffer to re-centre
  function automatic void plan_traffic(int p);
    int c;
    real most;
    real least;
    for (int l = 0; l < lane_count; l++) begin
      c = 8 * p + l;
      if (!receivers[c].active || client_line[c] < 0 || client_traffic[c] || traffic_due[c] != 0)
        continue;
      most = words_per_frame(c) * real'(swap_due[client_line[c]] - cal_pending_seen[p]) / real'(FRAME_CYCLES);
      least = words_per_frame(c) * real'(swap_due[client_line[c]] - cal_running[p]) / real'(FRAME_CYCLES);
      if (most <= 112.0 && least >= gap_words(c) / 2.0 + 4.0)
        start_client(c);
      else
        traffic_due[c] = swap_due[client_line[c]] + FRAME_CYCLES + 100;
    end
  endfunction

  // one status read of a calendar that may still be checked or pending
  task automatic poll_partition(int p, output bit done);
    logic [31:0] status;
    longint asked;
    asked = cycle;
    reg_read32(part_addr(p, CAL_STATUS), status);
    done = !status[0];
    if (!done) begin
      cal_pending_seen[p] = asked;
      return;
    end
    cal_running[p] = cycle;
    if (cal_expect[p] == 3'b000 && (status[2:1] != 2'b01 || status[6:4] != 3'b000))
      fail($sformatf("partition %0d: calendar should be accepted, CAL_STATUS 0x%08h", p, status));
    else if (cal_expect[p] != 3'b000 && (status[2:1] != 2'b10 || status[6:4] != cal_expect[p]))
      fail($sformatf("partition %0d: calendar should be rejected with bits 6:4 = %03b, CAL_STATUS 0x%08h",
                     p, cal_expect[p], status));
  endtask

  // core cycles that the shadow writes of a bring-up take: most transfers to
  // line 0, line 1 and partition 0 take six reg_clk cycles, the others seven
  function automatic longint write_cycles(logic [3:0] partitions, logic [3:0] lines);
    longint total;
    total = 0;
    for (int l = 0; l < line_count; l++) begin
      if (!lines[l])
        continue;
      for (int x = 0; x < context_count; x++)
        if (ctx_want[l][x] !== ctx_dut[l][x])
          total += (l < 2) ? 84 : 95;
      for (int s = 0; s < slot_count; s++)
        if (ts_want[l][s] !== ts_dut[l][s])
          total += (l < 2) ? 84 : 95;
    end
    for (int p = 0; p < partition_count; p++) begin
      if (!partitions[p])
        continue;
      for (int l = 0; l < lane_count; l++)
        if (lane_cfg_want[p][l] !== lane_cfg_dut[p][l])
          total += (p == 0) ? 82 : 95;
      for (int s = 0; s < slot_count; s++)
        if (cal_want[p][s] !== cal_dut[p][s])
          total += (p == 0) ? 82 : 95;
    end
    return total;
  endfunction

  // the first pulse after a reset, placed so that a frame of line 0 starts
  // about 150 cycles after the given cycle, which leaves room for transfers
  // slower than estimated; it must come within 1,500 cycles, before the
  // line watchdog starts a frame of its own
  task automatic start_pulses_before(longint ready);
    longint offset;
    offset = (ready + 150 - cycle) % FRAME_CYCLES;
    if (offset < 20)
      offset = 20;
    if (offset > 1500)
      offset = 1500;
    start_pulses(cycle + offset);
  endtask

  // the calendars start before the slot tables swap, so that each client
  // buffer holds words when its context starts; the slot tables are
  // committed just after a frame start of line 0, most calendars up to 550
  // cycles before it, and those of FC-800 lanes 400 cycles after it, so that
  // their buffers do not overflow
  task automatic bring_up_start(logic [3:0] partitions, logic [3:0] lines);
    longint first;
    longint deadline;
    longint at;
    int lead;
    bit late [4];
    bit early [4];
    bit unsettled [4];
    bit done;
    int left;

    lead = 100;
    for (int p = 0; p < partition_count; p++) begin
      late[p] = partitions[p] && late_calendar(p);
      early[p] = partitions[p] && early_calendar(p);
      unsettled[p] = partitions[p];
      if (early[p])
        lead = 560;
      else if (partitions[p] && !late[p] && lead < 560)
        lead += 90;
    end

    // frame pulses to suit the writes below, in a run's first bring-up
    if (!pulses_on)
      start_pulses_before(cycle + write_cycles(partitions, lines) + lead);

    for (int c = 0; c < client_count; c++)
      traffic_due[c] = 0;
    arm_receivers();
    for (int l = 0; l < line_count; l++)
      if (lines[l])
        write_line(l);
    for (int p = 0; p < partition_count; p++)
      if (partitions[p])
        write_partition(p);

    first = pulse_next[0];
    while (first < cycle + lead)
      first += FRAME_CYCLES;
    at = first - ((lead == 560) ? 554 : lead - 40);
    for (int p = 0; p < partition_count; p++) begin
      if (early[p]) begin
        wait_until(at);
        commit_partition(p);
        poll_partition(p, done);
        unsettled[p] = !done;
        at = cycle;
      end
    end
    for (int p = 0; p < partition_count; p++) begin
      if (partitions[p] && !early[p] && !late[p]) begin
        wait_until(at);
        commit_partition(p);
        cal_pending_seen[p] = cal_committed[p];
      end
    end
    deadline = first + 2 * FRAME_CYCLES;
    for (int l = 0; l < line_count; l++) begin
      if (lines[l]) begin
        while (!(monitors[l].in_frame && monitors[l].sof_cycle >= first) && cycle < deadline)
          @(negedge core_clk);
        commit_line(l);
      end
    end

    // statuses until each calendar runs; a late one is read alone once committed
    left = 0;
    for (int p = 0; p < partition_count; p++)
      if (unsettled[p] && !late[p])
        left++;
    while (left > 0 && cycle < first + 396 - 81) begin
      for (int p = 0; p < partition_count; p++) begin
        if (unsettled[p] && !late[p] && cycle < first + 396 - 81) begin
          poll_partition(p, done);
          if (done) begin
            unsettled[p] = 0;
            left--;
          end
        end
      end
    end
    for (int p = 0; p < partition_count; p++) begin
      if (late[p]) begin
        wait_until(first + 396);
        commit_partition(p);
        done = 0;
        for (int polls = 0; !done && polls < polls_allowed; polls++)
          poll_partition(p, done);
        if (!done)
          fail($sformatf("partition %0d: CAL_STATUS bit 0 stays set after CAL_COMMIT", p));
        unsettled[p] = 0;
      end
    end
    for (int p = 0; p < partition_count; p++) begin
      if (unsettled[p]) begin
        done = 0;
        for (int polls = 0; !done && polls < polls_allowed; polls++)
          poll_partition(p, done);
        if (!done)
          fail($sformatf("partition %0d: CAL_STATUS bit 0 stays set after CAL_COMMIT", p));
      end
    end
    for (int p = 0; p < partition_count; p++)
      if (partitions[p])
        plan_traffic(p);
    for (int l = 0; l < line_count; l++)
      if (lines[l])
        check_line_status(l, 0);
  endtask

  task automatic bring_up_finish();
    wait_swaps();
    for (int c = 0; c < client_count; c++) begin
      if (traffic_due[c] != 0) begin
        wait_until(traffic_due[c]);
        start_client(c);
        traffic_due[c] = 0;
      end
    end
  endtask

  task automatic configure_basic();
    logic [3:0] partitions;
    logic [3:0] lines;
    plan_sets(partitions, lines);
    bring_up_start(partitions, lines);
    bring_up_finish();
  endtask

  // until each client named has recovered what it was sent so far
  task automatic wait_sent_recovered(bit which [32], int frames);
    longint due [32];
    for (int c = 0; c < client_count; c++)
      due[c] = receivers[c].sent - 1;
    for (int c = 0; c < client_count; c++)
      if (which[c] && client_traffic[c])
        wait_recovered(c, due[c], frames);
  endtask

  // runs

  task automatic run_workload();
    longint calendar_cycle;
    real gbps;
    real line_gbps;
    real chars;
    bit done;
    logic [4:0] mix_slots [4][80];
    logic [31:0] mix_contexts [4][16];

    start_pulses_after_reset();

    // the contexts of each line are spread over the sixteen numbers, so that
    // twelve of them carry traffic on some line
    plan_reset();
    context_step = 7;
    context_first = '{0, 5, 12, 8};
    for (int l = 0; l < lane_count; l++)
      plan_client(l, RATE_FC800, 7, 8, l / 2, 8);
    plan_client(8, RATE_FC400, 4, 4, 1, 4);
    plan_client(15, RATE_FC100, 1, 16, 3, 1);
    plan_client(16, RATE_FC200, 2, 2, 2, 2);
    plan_client(20, RATE_GBE, 1, 4, 3, 1);
    plan_client(22, RATE_GBE, 1, 1, 0, 1);
    plan_client(24, RATE_FICON, 1, 8, 2, 1);
    plan_build();

    // the slot tables first hold the FC-800 contexts, two of each line, and
    // partition 0's calendar starts once they are in force, so that the
    // FC-800 buffers fill from empty
    for (int l = 0; l < line_count; l++) begin
      for (int x = 0; x < context_count; x++) begin
        mix_contexts[l][x] = ctx_want[l][x];
        if (ctx_want[l][x][20:16] >= 5'(lane_count))
          ctx_want[l][x] = '0;
      end
      for (int s = 0; s < slot_count; s++) begin
        mix_slots[l][s] = ts_want[l][s];
        if (!ctx_want[l][ts_want[l][s][3:0]][31])
          ts_want[l][s] = '0;
      end
    end
    for (int c = 0; c < lane_count; c++)
      arm_client(c);
    for (int l = 0; l < line_count; l++)
      write_line(l);
    commit_lines(4'hF);
    write_partition(0);
    wait_swaps();
    commit_partition(0);
    check_partition(0);
    calendar_cycle = cycle;

    // the backlog that builds while Cm closes on the fill is gone ten
    // frames after the calendar starts; a window that opens earlier reads
    // low
    for (int l = 0; l < line_count; l++)
      monitors[l].measure(calendar_cycle + warm_frames * FRAME_CYCLES, window_frames);
    fork
      begin
        wait_until(calendar_cycle + FRAME_CYCLES + FRAME_CYCLES / 4);
        for (int c = 0; c < lane_count; c++)
          start_client(c);
      end
    join_none

    // the mix on partitions 1 to 3 comes up during the warm-up, and the
    // FC-800 contexts run on unchanged through its slot table swap
    for (int l = 0; l < line_count; l++) begin
      for (int s = 0; s < slot_count; s++)
        ts_want[l][s] = mix_slots[l][s];
      for (int x = 0; x < context_count; x++)
        ctx_want[l][x] = mix_contexts[l][x];
    end
    bring_up_start(4'b1110, 4'hF);
    bring_up_finish();

    done = 0;
    while (!done) begin
      wait_cycles(64);
      done = 1;
      for (int l = 0; l < line_count; l++)
        if (monitors[l].measure_end == 0)
          done = 0;
    end

    // the superblocks that the window cut are counted once they are complete
    done = 0;
    for (int i = 0; !done && i < 64; i++) begin
      wait_cycles(16);
      done = 1;
      for (int c = 0; c < lane_count; c++)
        if (receivers[c].window_bytes != 0)
          done = 0;
    end

    gbps = 0.0;
    for (int l = 0; l < line_count; l++) begin
      chars = 0.0;
      for (int c = 0; c < lane_count; c++)
        if (client_line[c] == l)
          chars += receivers[c].window_chars;
      line_gbps = chars * 8.0 / monitors[l].measure_ns;
      note($sformatf("line %0d: %.1f FC-800 characters in %0d whole frames, %.3f Gb/s",
                     l, chars, monitors[l].measured, line_gbps));
      gbps += line_gbps;
    end
    $display("FIGURE fc800_gbps %.2f", gbps);
  endtask

  task automatic run_slow_clients();
    logic [31:0] fill [4][$];
    logic [31:0] value;
    longint sample_cycle;
    int first_max;
    int sampled [4];

    sampled = '{8, 9, 16, 17};
    plan_reset();
    plan_client(8, RATE_GBE, 1, 8, 1, 1);
    plan_client(9, RATE_FC100, 1, 8, 1, 1);
    plan_client(16, RATE_FC100, 1, 8, 2, 1);
    plan_client(17, RATE_GBE, 1, 8, 2, 1);
    plan_build();
    configure_basic();

    // one sample of each fill a frame, at the same point of the frame; the
    // drop counters are read after the first samples
    sample_cycle = cycle;
    for (int frame = 0; frame < sample_frames; frame++) begin
      wait_until(sample_cycle + frame * FRAME_CYCLES);
      for (int i = 0; i < sampled_clients; i++) begin
        reg_read32(16'h3020 + 16'(sampled[i]), value);
        fill[i].push_back(value);
        if (value > 128)
          fail($sformatf("client %0d: CLIENT_FILL %0d is above 128", sampled[i], value));
      end
      if (frame == sample_frames - 2)
        for (int i = 0; i < sampled_clients; i++)
          reg_expect(16'h3000 + 16'(sampled[i]), 32'h0, $sformatf("CLIENT_DROP[%0d]", sampled[i]));
    end

    for (int i = 0; i < sampled_clients; i++) begin
      note($sformatf("client %0d: CLIENT_FILL %0d %0d %0d %0d %0d", sampled[i],
                     fill[i][0], fill[i][1], fill[i][2], fill[i][3], fill[i][4]));
      first_max = 0;
      for (int k = 0; k < 2; k++)
        if (fill[i][k] > first_max)
          first_max = fill[i][k];
      for (int k = 2; k < sample_frames; k++)
        if (fill[i][k] > first_max + 8 || fill[i][k] > 96)
          fail($sformatf("client %0d: buffer fill grows to %0d words", sampled[i], fill[i][k]));
    end
  endtask

  // one calendar of partition 0, whose verdict the test was built for
  task automatic calendar_case(logic [2:0] intended, string what);
    write_partition(0);
    commit_partition(0);
    if (cal_expect[0] != intended)
      fail($sformatf("bench: %s gives %03b, not %03b", what, cal_expect[0], intended));
    check_partition(0);
  endtask

  // the window rule across the swap and the lane fill bound, each just
  // inside and just outside, on partition 0 with no traffic. Lane 0 at N = 1
  // and class 0 makes the runs (176 a busy slot), and lane 1 is an FC-400
  // lane whose longest gap between visits is 49 slots, a fill of 7,938 at
  // the visit that ends it, against the bound of 8,000.
  task automatic calendar_bounds();
    int lane_slots [4];

    lane_slots = '{10, 15, 20, 69};
    lane_cfg_want[0][0] = 32'h0;
    lane_cfg_want[0][1] = {16'h0300, 9'b0, 3'd4, 4'd7};
    for (int s = 72; s < slot_count; s++)
      cal_want[0][s] = 4'h8;
    for (int i = 0; i < 4; i++)
      cal_want[0][lane_slots[i]] = 4'h9;
    calendar_case(3'b000, "a run of 8 busy slots into slot 79");

    // 1,408 into slot 79 of the running table and 704 from slot 0 of the new one
    cal_want[0][79] = 4'h0;
    for (int s = 0; s < 4; s++)
      cal_want[0][s] = 4'h8;
    calendar_case(3'b010, "2,112 across the swap");
    cal_want[0][3] = 4'h0;
    calendar_case(3'b000, "1,936 across the swap");

    // a gap of 50 slots, a fill of 8,100
    cal_want[0][20] = 4'h0;
    cal_want[0][19] = 4'h9;
    calendar_case(3'b100, "an FC-400 lane with a gap of 50 slots");
  endtask

  // twelve busy slots in a row at N = 1 make 2,112, which breaks the window
  // rule alone, within the table and across the swap from an empty one
  task automatic window_alone(int p);
    lane_cfg_want[p][0] = 32'h0;
    for (int s = 0; s < 12; s++)
      cal_want[p][s] = 4'h8;
    write_partition(p);
    commit_partition(p);
    if (cal_expect[p] != 3'b010)
      fail($sformatf("bench: twelve busy slots in a row give %03b, not 010", cal_expect[p]));
    check_partition(p);
  endtask

  int bounds_done;

  task automatic run_tables();
    int b;
    int s;
    int free_slots [$];
    logic [31:0] value;
    logic [2:0] verdict;
    int lane_n [8];
    int lane_class [8];
    int carried_next [8];
    bit checked [32];

    plan_reset();
    for (int l = 0; l < lane_count; l++)
      plan_client(8 + l, RATE_FC800, (l < 5) ? 8 : 7, 1, 1, (l < 5) ? 8 : 7);
    plan_client(16, RATE_FC400, 4, 8, 2, 4);
    plan_client(17, RATE_GBE, 1, 8, 2, 1);
    plan_client(20, RATE_FC800, 7, 8, -1, 0);
    plan_build();

    // worst accepted table: runs of 11, 11, 11, 11, 11 and 6 busy slots at N = 1
    for (int i = 0; i < slot_count; i++)
      cal_want[1][i] = '0;
    b = 0;
    for (int run = 0; run < run_count; run++) begin
      for (int i = 0; i < ((run < run_count - 1) ? 11 : 6); i++) begin
        cal_want[1][14 * run + i] = {1'b1, 3'(b % 8)};
        b++;
      end
    end
    for (int l = 0; l < lane_count; l++) begin
      lane_n[l] = 1;
      lane_class[l] = 5;
    end
    verdict = table_rules::calendar_verdict(cal_want[1], cal_active[1], lane_n, lane_class,
                                            lane_n_use[1], lane_carried[1], carried_next);
    if (verdict != 3'b000)
      fail($sformatf("bench: worst table is not acceptable (%03b)", verdict));

    // 68 used slots are accepted, with an idle context filling seven of them
    for (int i = 0; i < slot_count; i++)
      if (!ts_want[1][i][4])
        free_slots.push_back(i);
    ctx_want[1][8] = {1'b1, 10'b0, 5'd31, 8'b0, 8'd190};
    for (int i = 0; i < free_needed; i++)
      ts_want[1][free_slots[i]] = {1'b1, 4'd8};
    bring_up_start(4'b0110, 4'b0110);

    // calendars rejected while the slot tables swap: one slot over the
    // link-load bound, and a clustered FC-800 lane, class 7 taken as class 5;
    // each check runs while the next table is written or the last one read
    cal_want[1][76] = {1'b1, 3'd5};
    write_partition(1);
    commit_partition(1);
    lane_cfg_want[2][2] = {16'h0300, 9'b0, 3'd7, 4'd7};
    for (int i = 0; i < slot_count; i++) begin
      if (i == 0 || i == 20 || i == 40 || i == 60 || i >= 77) begin
        if (cal_want[2][i][3])
          fail($sformatf("bench: slot %0d of partition 2 is taken", i));
        cal_want[2][i] = {1'b1, 3'd2};
      end
    end
    write_partition(2);
    commit_partition(2);
    check_partition(1);
    cal_want[1][76] = '0;
    write_partition(1);

    // the running tables stay in force
    for (int i = 0; i < slot_count; i += 13) begin
      reg_read32(part_addr(1, CAL_ACTIVE + i), value);
      if (value !== {28'b0, cal_want[1][i]})
        fail($sformatf("partition 1: CAL_ACTIVE[%0d] is 0x%08h after a rejected table, expected 0x%0h", i, value, cal_want[1][i]));
    end
    check_partition(2);
    reg_expect(part_addr(2, CAL_ACTIVE + 0), 32'h0, "CAL_ACTIVE[0] of partition 2 after a rejected table");

    // the cases of partitions 0 and 3 share the register port with the rest
    // of the run, so that each one's status polls leave room for the others
    bounds_done = 0;
    fork
      begin
        calendar_bounds();
        bounds_done++;
      end
      begin
        window_alone(3);
        bounds_done++;
      end
    join_none

    bring_up_finish();

    // 69 are rejected
    ts_want[1][free_slots[free_needed]] = {1'b1, 4'd8};
    write_line(1);
    commit_lines(4'b0010);
    ts_want[1][free_slots[free_needed]] = '0;

    // slot tables that break one rule each
    free_slots.delete();
    for (int i = 0; i < slot_count; i++)
      if (!ts_want[2][i][4])
        free_slots.push_back(i);
    s = free_slots[0];
    ts_want[2][s] = {1'b1, 4'd5};
    write_line(2);
    commit_lines(4'b0100);
    ts_want[2][s] = '0;
    ctx_want[2][5] = {1'b1, 10'b0, 5'd20, 8'b0, 8'd100};
    write_line(2);
    commit_lines(4'b0100);
    ts_want[2][s] = {1'b1, 4'd5};
    ctx_want[2][5] = {1'b1, 10'b0, 5'd20, 8'b0, 8'd191};
    write_line(2);
    commit_lines(4'b0100);
    ctx_want[2][5] = {1'b1, 10'b0, 5'd16, 8'b0, 8'd100};
    write_line(2);
    commit_lines(4'b0100);

    // the FC-800 streams stay clean past the last rejection
    for (int c = 0; c < client_count; c++)
      checked[c] = client_rate[c] == RATE_FC800;
    wait_sent_recovered(checked, 3);
    wait (bounds_done == 2);

    // client 20 has overflowed its buffer with pad superblocks since its calendar started
    check_drop_cleared(20);
  endtask

  bit shadow_written;

  task automatic run_one_lane();
    logic [2:0] verdict;
    int lane_n [8];
    int lane_class [8];
    int carried_next [8];
    longint due;

    // lane 0 gets 59 slots at nominal Cm 190 and its calendar runs first, so
    // that the buffer holds 64 to 128 words when the context starts and Cm
    // stays at its ceiling; at N = 9 the stream is 11,201 bytes a frame
    // against 59 x 190, so the fill drifts down by about a word a frame
    plan_reset();
    plan_client(0, RATE_FC800, 67, 9, 0, 59);
    plan_client(10, RATE_FC200, 2, 4, 3, 10);
    plan_build();
    ctx_want[0][client_ctx[0]][7:0] = 8'd190;

    // lane 2 of partition 1 is a context of ten slots on line 3, every
    // eighth from slot 5, so that slot 77 has rank 9
    for (int s = 0; s < slot_count; s++)
      ts_want[3][s] = (s % 8 == 5) ? {1'b1, 4'(client_ctx[10])} : 5'h00;

    // lane 0 in every busy slot, 67 of 80; lane 2 of partition 1 in slots 79 and 0
    for (int s = 0; s < slot_count; s++)
      cal_want[0][s] = (s % 6 == 5 && s < 78) ? 4'h0 : 4'h8;
    for (int s = 0; s < slot_count; s++)
      cal_want[1][s] = (s == 79 || s == 0) ? {1'b1, 3'd2} : 4'h0;
    for (int l = 0; l < lane_count; l++) begin
      lane_n[l] = (l == 0) ? 9 : 8;
      lane_class[l] = (l == 0) ? 5 : 0;
    end
    verdict = table_rules::calendar_verdict(cal_want[0], cal_active[0], lane_n, lane_class,
                                            lane_n_use[0], lane_carried[0], carried_next);
    if (verdict != 3'b000)
      fail($sformatf("bench: one-lane table is not acceptable (%03b)", verdict));

    // lane 0 overflows its buffer until its context starts, so its traffic
    // waits a frame past the swap for the buffer to re-centre
    bring_up_start(4'b0011, 4'b1001);
    clear_counters();

    // the shadow of the first table below is written while the traffic
    // comes up, since a shadow write leaves the running table as it is
    shadow_written = 0;
    fork
      begin
        for (int s = 0; s < 3; s++)
          cal_want[0][s] = 4'h0;
        cal_want[0][11] = 4'h8;
        cal_want[0][47] = 4'h8;
        cal_want[0][77] = 4'h8;
        write_partition(0);
        shadow_written = 1;
      end
    join_none
    bring_up_finish();
    wait_cycles(FRAME_CYCLES / 2);
    wait_recovered(0, receivers[0].sent - 1, 2);
    wait_recovered(10, traffic_first[10] + 64, 3);
    wait (shadow_written);
    swap_window_long_run();
  endtask

  // lane 0 leaves its stream here, and its LANE_CFG then sets N = 1. The
  // running table keeps N = 9 in use, at which its best run into slot 79
  // makes 504; counted at N = 1 it would start at slot 6 and make 2,224. A
  // new table that opens with eight idle slots therefore keeps to the window
  // rule across the swap and breaks the link-load rule alone.
  task automatic swap_window_long_run();
    client_traffic[0] = 0;
    receivers[0].active = 0;
    calendar_case(3'b000, "the one-lane table with slots 0 to 2 idle");
    lane_cfg_want[0][0] = 32'h0;
    for (int s = 3; s < 8; s++)
      cal_want[0][s] = 4'h0;
    calendar_case(3'b001, "a table opening with eight idle slots after lane 0's LANE_CFG drops to N = 1");
  endtask

  task automatic run_reset_rx();
    int order [4];
    longint drops_from;

    // line 2 also reads from partition 3, whose lane 0 runs on line 3; the
    // new client of line 2 takes slot 3
    plan_basic(4'hF);
    plan_client(25, RATE_GBE, 1, 8, 2, 1);
    plan_build();
    for (int s = 0; s < slot_count; s++)
      if (ts_want[2][s] == {1'b1, 4'(client_ctx[25])})
        ts_want[2][s] = '0;
    ts_want[2][3] = {1'b1, 4'(client_ctx[25])};
    configure_basic();

    // the partitions of the one- and two-slot clients go first, since their
    // characters take longest to reach the line
    order = '{1, 3, 0, 2};
    for (int i = 0; i < partition_count; i++) begin
      rx_reset_request[order[i]] = 1;
      wait_cycles(FRAME_CYCLES / 6 + 37 * i);
    end
    for (int c = 0; c < client_count; c++)
      if (client_traffic[c])
        reg_expect(part_addr(c / 8, LANE_DROP + c % 8), 32'h0, $sformatf("LANE_DROP of client %0d", c));
    for (int c = 0; c < client_count; c++)
      if (client_traffic[c])
        wait_recovered(c, rx_accept_index[c], 4);
  endtask

  // until every client armed after a core reset has checked its first superblock
  task automatic wait_fresh(int frames);
    longint deadline;
    bit waiting;
    deadline = cycle + frames * FRAME_CYCLES;
    do begin
      @(negedge core_clk);
      waiting = 0;
      for (int c = 0; c < client_count; c++)
        if (receivers[c].active && receivers[c].fresh)
          waiting = 1;
    end while (waiting && cycle < deadline);
    for (int c = 0; c < client_count; c++)
      if (receivers[c].active && receivers[c].fresh)
        fail($sformatf("client %0d: no superblock within %0d frames of the restart", c, frames));
  endtask

  task automatic run_reset_core();
    // lanes 1 to 7 of partition 0 also run, unmapped in one calendar slot
    // each, so that every lane context of the partition is in mid-frame at
    // the reset
    plan_basic(4'hF);
    for (int l = 1; l < lane_count; l++)
      cal_want[0][10 * l + 5] = {1'b1, 3'(l)};
    bring_up_start(4'hF, 4'hF);
    reg_write32(REG_SCRATCH, 32'h600DF00D);
    bring_up_finish();

    // 40 ns in mid-traffic; lanes fall quiet just before the release, and a
    // register access starts in the first reg_clk cycle after it
    wait_quiet_point();
    @(posedge reg_clk);
    #1;
    core_rst_n = 1'b0;
    core_reset_asserted();
    #32;
    for (int c = 0; c < client_count; c++)
      client_traffic[c] = 0;
    #8;
    core_rst_n = 1'b1;
    core_reset_released();
    reg_expect(REG_SCRATCH, 32'h0, "SCRATCH in the first cycle after the core reset");
    reg_expect(part_addr(0, CAL_ACTIVE + 3), 32'h0, "CAL_ACTIVE after the core reset");
    reg_expect(line_addr(0, CTX_CFG), 32'h0, "CTX_CFG after the core reset");
    reg_expect(16'h3020, 32'h0, "CLIENT_FILL[0] after the core reset");

    for (int c = 0; c < client_count; c++)
      receivers[c].active = 0;

    // every lane of partition 0 restarts, lanes 1 to 7 as 1GbE clients;
    // client 4 takes slot 19 of line 0, which the other runs leave unmapped
    plan_basic(4'b0011);
    for (int l = 1; l < lane_count; l++)
      plan_client(l, RATE_GBE, 1, 8, l % 4, 1);
    plan_build();
    for (int s = 0; s < slot_count; s++)
      if (ts_want[0][s] == {1'b1, 4'(client_ctx[4])})
        ts_want[0][s] = 5'h00;
    ts_want[0][19] = {1'b1, 4'(client_ctx[4])};
    fresh_restart = 1;
    configure_basic();
    wait_recovered(0, traffic_first[0], 3);
    wait_recovered(8, traffic_first[8], 3);
    wait_fresh(2);
  endtask

  // one transfer with resets asserted offset reg_clk edges after it starts
  task automatic reset_during_transfer(int offset, bit all_resets, int stagger, logic [31:0] value, output bit acked);
    longint ticket;
    reg_op_t op;

    @(posedge reg_clk);
    op.write = 1'b1;
    op.addr = REG_SCRATCH;
    op.wdata = value;
    op.linger = 0;
    reg_issued++;
    ticket = reg_issued;
    reg_queue.push_back(op);
    ->reg_queued;

    repeat (offset) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b0;
    if (all_resets && stagger == 0) begin
      core_rst_n = 1'b0;
      rx_rst_force = 4'hF;
      core_reset_asserted();
      #16 rx_rst_force = 4'h0;
      #24 core_rst_n = 1'b1;
      reg_rst_n = 1'b1;
      core_reset_released();
    end else if (all_resets) begin
      #3 core_rst_n = 1'b0;
      core_reset_asserted();
      #2 rx_rst_force = 4'b0101;
      #7 rx_rst_force = 4'b1111;
      #28 reg_rst_n = 1'b1;
      #3 rx_rst_force = 4'b1010;
      #6 rx_rst_force = 4'b0000;
      #10 core_rst_n = 1'b1;
      core_reset_released();
    end else begin
      #40 reg_rst_n = 1'b1;
    end

    while (reg_completed < ticket)
      @(reg_finished);
    acked = reg_done_of[ticket];
    reg_result_of.delete(ticket);
    reg_done_of.delete(ticket);
  endtask

  task automatic run_reset_reg();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int edges;
    bit acked;
    bit checked [32];

    // the sweep runs while the slot tables swap, with traffic in the partitions
    plan_basic(4'b0101);
    bring_up_start(4'b0101, 4'b0101);

    // length of a clean transfer in reg_clk edges
    reg_write32(REG_SCRATCH, 32'h0BADCAFE);
    edges = ack_fall_edges + 1;
    note($sformatf("a register transfer takes %0d reg_clk cycles to reg_ack rising, %0d to reg_ack falling",
                   ack_rise_edges, ack_fall_edges));
    old_value = 32'h0BADCAFE;

    // before the request, while it waits, around reg_ack, after it falls
    for (int offset = 0; offset <= edges + 1; offset++) begin
      new_value = 32'h5C000000 + offset;
      reset_during_transfer(offset, 0, 0, new_value, acked);
      reg_read32(REG_SCRATCH, value);
      if (acked && value !== new_value)
        fail($sformatf("reg reset %0d edges into a write acknowledged before it: SCRATCH 0x%08h", offset, value));
      if (!acked && value !== new_value && value !== old_value)
        fail($sformatf("reg reset %0d edges into a dropped write: SCRATCH 0x%08h, neither old nor new", offset, value));
      old_value = (offset % 2 == 0) ? value : 32'hA3000000 + offset;
      if (offset % 2 != 0) begin
        reg_write32(REG_SCRATCH, old_value);
        reg_expect(REG_SCRATCH, old_value, "SCRATCH after a reg reset");
      end
    end

    // traffic clean past the sweep
    bring_up_finish();
    for (int c = 0; c < client_count; c++)
      checked[c] = 1;
    wait_sent_recovered(checked, 3);
  endtask

  task automatic run_reset_all();
    int edges;
    bit acked;

    start_pulses_after_reset();
    reg_write32(REG_SCRATCH, 32'h0BADCAFE);
    edges = ack_fall_edges + 1;
    pulses_on = 0;

    // every reset at once over each cycle of a register transfer, and
    // staggered over every other cycle
    for (int stagger = 0; stagger < stagger_count; stagger++) begin
      for (int offset = stagger; offset <= edges + 1; offset += 1 + stagger) begin
        reset_during_transfer(offset, 1, stagger, 32'h7E000000 + offset, acked);
        reg_expect(REG_SCRATCH, 32'h0, $sformatf("SCRATCH after resets %0d edges into a transfer", offset));
      end
    end
    reg_expect(REG_ID, ID_VALUE, "ID after the resets");

    // over an rx to core word transfer: words written just before the resets
    // must not come out after the restart
    plan_basic(4'hF);
    for (int step = 0; step < sweep_steps; step++) begin
      for (int p = 0; p < partition_count; p++)
        client_traffic[8 * p] = 1;
      repeat (3) @(posedge rx_clk[step % 4]);
      // 0.1 ns and three quarters of a core cycle a step
      case (step % 6)
        0: #0.1;
        1: #0.655525;
        2: #1.21105;
        3: #1.766575;
        4: #2.3221;
        default: #2.877625;
      endcase
      core_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      rx_rst_force = 4'hF;
      core_reset_asserted();
      #16;
      for (int p = 0; p < partition_count; p++)
        client_traffic[8 * p] = 0;
      rx_rst_force = (step % 2 == 0) ? 4'h0 : 4'hF;
      #24;
      core_rst_n = 1'b1;
      repeat (step) #0.37;
      reg_rst_n = 1'b1;
      rx_rst_force = 4'h0;
      core_reset_released();
      wait_cycles(40);
    end

    // clean restart
    start_pulses(cycle + 100);
    configure_basic();
    for (int p = 0; p < partition_count; p++)
      wait_recovered(8 * p, traffic_first[8 * p], 3);
  endtask

  // a lane added in slot 79 alone is first visited a round after the swap,
  // because slot 79 of the swap's own round still runs under the old table.
  // Its ingress buffer is full from the start of the run and its traffic
  // stops 200 cycles after the swap, so LANE_DROP must count every word but
  // the 36 entries. The status polls must bound the swap to 400 cycles.
  bit slot79_done;

  task automatic first_visit_in_slot79(int p, int lane);
    int c;
    longint words;
    logic [31:0] value;

    c = 8 * p + lane;
    cal_want[p][79] = {1'b1, 3'(lane)};
    write_partition(p);
    commit_partition(p);
    if (cal_expect[p] != 3'b000)
      fail($sformatf("bench: lane %0d in slot 79 of partition %0d gives %03b", lane, p, cal_expect[p]));
    check_partition(p);
    if (cal_running[p] - cal_pending_seen[p] > 400)
      fail($sformatf("bench: the calendar swap of partition %0d is bounded to %0d cycles only",
                     p, cal_running[p] - cal_pending_seen[p]));
    wait_until(cal_running[p] + 200);
    client_traffic[c] = 0;
    words = receivers[c].sent / 4;
    reg_read32(part_addr(p, LANE_DROP + lane), value);
    if (value != words - INGRESS_ENTRIES)
      fail($sformatf("LANE_DROP[%0d] of partition %0d is %0d after %0d words, before the lane's first visit",
                     lane, p, value, words));
  endtask

  task automatic run_frame_pulse();
    longint cut_cycle;
    longint skipped;
    logic [31:0] value;
    longint watchdog_before [4];
    longint cut_before [4];
    longint deadline;
    longint last_sent [32];

    // the counters are read once, to clear them, while the slot tables swap,
    // and client 21 overflows its ingress buffer from the start
    plan_basic(4'hF);
    client_rate[21] = RATE_FC800;
    client_traffic[21] = 1;
    bring_up_start(4'hF, 4'hF);
    for (int l = 0; l < line_count; l++) begin
      reg_read32(line_addr(l, WATCHDOG_FRAMES), value);
      reg_read32(line_addr(l, CUT_FRAMES), value);
    end
    bring_up_finish();
    for (int l = 0; l < line_count; l++) begin
      watchdog_before[l] = monitors[l].watchdog_frames;
      cut_before[l] = monitors[l].cut_frames;
    end
    slot79_done = 0;
    fork
      begin
        first_visit_in_slot79(2, 5);
        slot79_done = 1;
      end
    join_none

    // line 0 misses a pulse, line 1 gets one early, line 2 gets one during a
    // watchdog frame; no data is lost on line 0
    pulse_skip[0] = 1;
    pulse_skip[2] = 1;
    skipped = pulse_next[2];
    while (!(monitors[1].in_frame && cycle - monitors[1].sof_cycle > 300 && cycle - monitors[1].sof_cycle < 400))
      @(negedge core_clk);
    cut_cycle = cycle + 400;
    pulse_extra[1] = cut_cycle;
    pulse_next[1] = cut_cycle + FRAME_CYCLES;
    for (int c = 0; c < client_count; c++)
      if (client_line[c] == 1)
        receivers[c].allow(cut_cycle, cut_cycle + 4 * FRAME_CYCLES, 0, -1, -1, 1);

    wait_until(skipped - FRAME_CYCLES + WATCHDOG_CYCLES + 500);
    cut_cycle = cycle + 5;
    pulse_extra[2] = cut_cycle;
    pulse_next[2] = cut_cycle + FRAME_CYCLES;
    for (int c = 0; c < client_count; c++)
      if (client_line[c] == 2)
        receivers[c].allow(cut_cycle, cut_cycle + 4 * FRAME_CYCLES, 0, -1, -1, 1);
    deadline = cycle + FRAME_CYCLES;
    while ((monitors[0].watchdog_frames == watchdog_before[0] || monitors[2].cut_frames == cut_before[2])
           && cycle < deadline)
      @(negedge core_clk);
    for (int c = 0; c < client_count; c++)
      last_sent[c] = receivers[c].sent - 1;

    for (int l = 0; l < line_count; l++) begin
      reg_expect(line_addr(l, WATCHDOG_FRAMES), 32'((l == 0 || l == 2) ? 1 : 0), $sformatf("line %0d WATCHDOG_FRAMES", l));
      reg_expect(line_addr(l, CUT_FRAMES), 32'((l == 1 || l == 2) ? 1 : 0), $sformatf("line %0d CUT_FRAMES", l));
      if (monitors[l].watchdog_frames - watchdog_before[l] != ((l == 0 || l == 2) ? 1 : 0))
        fail($sformatf("line %0d: %0d watchdog frames seen at the pins", l, monitors[l].watchdog_frames - watchdog_before[l]));
      if (monitors[l].cut_frames - cut_before[l] != ((l == 1 || l == 2) ? 1 : 0))
        fail($sformatf("line %0d: %0d cut frames seen at the pins", l, monitors[l].cut_frames - cut_before[l]));
    end
    reg_expect(line_addr(0, WATCHDOG_FRAMES), 32'h0, "line 0 WATCHDOG_FRAMES read again");

    // the FC-400 clients of the lines with a cut frame come back
    for (int c = 0; c < client_count; c++)
      if ((client_line[c] == 1 || client_line[c] == 2) && client_rate[c] == RATE_FC400)
        wait_recovered(c, last_sent[c], 4);
    wait (slot79_done);
  endtask

  task automatic run_table_change();
    int nominal_before;
    longint moved_first;
    longint short_sent;
    bit used [80];

    plan_reset();
    lane_defaults = 1;
    plan_client(0, RATE_FC400, 4, 8, 0, 4);
    plan_client(1, RATE_FC200, 2, 8, 0, 2);
    plan_client(2, RATE_GBE, 1, 8, 0, 1);
    plan_client(4, RATE_GBE, 1, 8, -1, 7);
    plan_client(8, RATE_FC400, 4, 8, 1, 4);
    context_first[1] = 11;
    plan_build();

    // client 4 as context 2 of line 1 on seven tributary slots at nominal
    // Cm 150, so that it is short of data in every frame
    client_line[4] = 1;
    client_ctx[4] = 2;
    for (int i = 0; i < 7; i++) begin
      ts_used_into(1, used);
      ts_want[1][free_slot_from(used, 20 + 8 * i)] = {1'b1, 4'd2};
    end
    ctx_want[1][2] = {1'b1, 10'b0, 5'd4, 8'b0, 8'd150};
    receivers[4].underruns_allowed = 1;
    configure_basic();

    // slot table: client 0 moves to five other slots at a new nominal Cm,
    // client 2 leaves, client 3 joins ahead of its calendar slot
    client_traffic[2] = 0;
    receivers[2].active = 0;
    client_line[2] = -1;
    client_ts[0] = 5;
    plan_client(3, RATE_GBE, 1, 8, 0, 1);
    for (int s = 0; s < slot_count; s++)
      if (ts_want[0][s] == {1'b1, 4'd0} || ts_want[0][s] == {1'b1, 4'd2})
        ts_want[0][s] = '0;
    for (int i = 0; i < moved_slots; i++) begin
      ts_used_into(0, used);
      ts_want[0][free_slot_from(used, 42 + 7 * i)] = {1'b1, 4'd0};
    end
    ts_used_into(0, used);
    ts_want[0][free_slot_from(used, 70)] = {1'b1, 4'd3};
    ctx_want[0][0] = {1'b1, 10'b0, 5'd0, 8'b0, 8'(nominal_cm(0))};
    ctx_want[0][2] = '0;
    ctx_want[0][3] = {1'b1, 10'b0, 5'd3, 8'b0, 8'(nominal_cm(3))};
    arm_client(3);

    // on line 1 at the same frame start, context 2 keeps its client and
    // moves to other slots while it still holds bytes
    for (int s = 0; s < slot_count; s++)
      if (ts_want[1][s] == {1'b1, 4'd2})
        ts_want[1][s] = '0;
    for (int i = 0; i < 7; i++) begin
      ts_used_into(1, used);
      ts_want[1][free_slot_from(used, 2 + 5 * i)] = {1'b1, 4'd2};
    end
    clear_counters();
    nominal_before = monitors[0].nominal_checks;
    write_line(0);
    write_line(1);
    commit_lines(4'b0011);

    // calendar shadow for the change below: lane 1 moves, lane 2 leaves,
    // lane 3 joins; written while the slot table swaps
    for (int s = 0; s < slot_count; s++)
      if (cal_want[0][s] == 4'h9 || cal_want[0][s] == 4'hA)
        cal_want[0][s] = '0;
    cal_want[0][30] = 4'h9;
    cal_want[0][71] = 4'h9;
    cal_want[0][50] = 4'hB;
    write_partition(0);
    wait_swaps();

    // the Cm values of a frame are checked when its first row is demapped
    wait_cycles(FRAME_CYCLES / 3);
    if (monitors[0].nominal_checks - nominal_before != 2)
      fail($sformatf("line 0: %0d contexts started at nominal Cm after the swap, expected 2",
                     monitors[0].nominal_checks - nominal_before));

    // client 3 starts once its lane's calendar runs, and lane 1 must carry
    // its stream through the change: what it is sent from then on comes out
    commit_partition(0);
    check_partition(0);
    moved_first = receivers[1].sent;
    short_sent = receivers[4].sent;
    start_client(3);
    wait_recovered(3, traffic_first[3], 4);
    wait_recovered(1, moved_first + 64, 3);
    wait_recovered(4, short_sent, 3);
  endtask

  bit registers_setup_done = 0;

  // nominal Cm of the empty contexts by context number; clients 20 to 23
  // are context 5 of their lines, at nominal 8
  localparam int EMPTY_NOMINAL [8] = '{190, 9, 150, 12, 100, 8, 47, 20};

  int empty_line [32];
  int empty_ctx [32];

  // a LANE_CFG value whose every field differs from those of the lanes beside it
  function automatic logic [31:0] lane_cfg_sample(int l);
    return {16'(32'h8A00 + 32'h111 * l), 9'b0, 3'(l), 4'(3 * l + 1)};
  endfunction

  task automatic run_registers();
    logic [31:0] value;
    longint words;
    longint deadline;
    int unlisted [8];
    int history;
    int nominal;
    int settled;
    bit bad;
    bit filled [32];
    bit overflowed;
    bit done;
    string text;

    // counters in the background: every lane of partition 0 and lane 2 of
    // partition 1 overflow their ingress buffers; clients 5 and 9 overflow
    // their client buffers unmapped, client 5 once its lane has overflowed;
    // every other client is empty and mapped, line 3 misses a pulse and
    // line 1 gets an early one
    start_pulses_after_reset();
    plan_reset();
    plan_client(5, RATE_FC800, 7, 8, -1, 0);
    plan_client(9, RATE_FC800, 7, 8, -1, 0);
    plan_build();
    for (int c = 0; c < client_count; c++) begin
      filled[c] = c == 5 || c == 9;
      if (c < lane_count || c == 10) begin
        client_rate[c] = RATE_FC800;
        client_traffic[c] = 1;
      end
    end
    overflowed = 0;
    fork
      begin
        wait_cycles(400);
        for (int c = 0; c < client_count; c++)
          client_traffic[c] = 0;
        wait_cycles(20);
        overflowed = 1;
        pulse_skip[3] = 1;
        while (!(monitors[1].in_frame && cycle - monitors[1].sof_cycle > 600 && cycle - monitors[1].sof_cycle < 700))
          @(negedge core_clk);
        pulse_extra[1] = cycle + 10;
        pulse_next[1] = cycle + 10 + FRAME_CYCLES;
        registers_setup_done = 1;
      end
    join_none
    write_partition(1);
    commit_partition(1);
    wait (overflowed);
    write_partition(0);
    commit_partition(0);

    // a new context's second Cm comes from the fill sampled at its first
    // frame start, soon after the swap, and a design that has not refreshed
    // that fill yet shows it at some phases of the frame start against the
    // client number. Client c goes to line (c + 2) mod 4, so that the 30
    // empty contexts start at distinct phases modulo 32. Every byte of their
    // data groups must be 0x00.
    for (int c = 0; c < client_count; c++) begin
      if (filled[c])
        continue;
      receivers[c].active = 1;
      receivers[c].restart(receivers[c].sent, FOREVER);
      receivers[c].expect_silence();
      empty_line[c] = (c + 2) % 4;
      empty_ctx[c] = c / 4;
      ts_want[empty_line[c]][10 * empty_ctx[c] + empty_line[c]] = {1'b1, 4'(empty_ctx[c])};
      ctx_want[empty_line[c]][empty_ctx[c]] = {1'b1, 10'b0, 5'(c), 8'b0, 8'(EMPTY_NOMINAL[empty_ctx[c]])};
    end
    for (int l = 0; l < line_count; l++)
      write_line(l);
    commit_lines(4'hF);
    check_partition(1);
    check_partition(0);

    // global registers
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_SCRATCH, 32'h0, "SCRATCH after reset");
    reg_write32(REG_SCRATCH, 32'hA5A5F00F);
    reg_expect(REG_SCRATCH, 32'hA5A5F00F, "SCRATCH");
    reg_write32(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");

    // addresses the map does not list
    unlisted = '{'h0002, 'h1050, 'h1082, 'h14B0, 'h2064, 'h2190, 'h2400, 'h3040};
    for (int i = 0; i < unlisted_count; i++) begin
      reg_write32(16'(unlisted[i]), 32'hFFFFFFFF);
      reg_expect(16'(unlisted[i]), 32'h0, "an unlisted address");
    end
    reg_expect(REG_SCRATCH, 32'hA5A5F00F, "SCRATCH after writes to unlisted addresses");

    // partition and line registers, one value each
    for (int p = 0; p < partition_count; p++) begin
      reg_write32(part_addr(p, CAL_SLOT + 7 + p), 32'h8 + p);
      reg_write32(line_addr(p, TS_SLOT + 9 + p), 32'h10 + 3 * p);
    end
    for (int p = 0; p < partition_count; p++) begin
      reg_expect(part_addr(p, CAL_SLOT + 7 + p), 32'h8 + p, $sformatf("partition %0d CAL_SLOT[%0d]", p, 7 + p));
      reg_expect(line_addr(p, TS_SLOT + 9 + p), 32'h10 + 3 * p, $sformatf("line %0d TS_SLOT[%0d]", p, 9 + p));
    end
    reg_expect(part_addr(3, CAL_SLOT + 79), 32'h0, "CAL_SLOT[79] after reset");
    reg_expect(part_addr(3, LANE_CFG + 5), 32'h7, "LANE_CFG[5] after reset");
    for (int l = 0; l < lane_count; l++)
      reg_write32(part_addr(0, LANE_CFG + l), lane_cfg_sample(l));
    for (int l = 0; l < lane_count; l++)
      reg_expect(part_addr(0, LANE_CFG + l), lane_cfg_sample(l), $sformatf("partition 0 LANE_CFG[%0d]", l));
    reg_expect(line_addr(1, CTX_CFG + 15), 32'h0, "CTX_CFG[15] after reset");
    reg_write32(part_addr(3, CAL_SLOT + 20), 32'hFFFFFFFF);
    reg_expect(part_addr(3, CAL_SLOT + 20), 32'hF, "CAL_SLOT fields");
    reg_write32(part_addr(2, LANE_CFG + 6), 32'hFFFFFFFF);
    reg_expect(part_addr(2, LANE_CFG + 6), 32'hFFFF007F, "LANE_CFG fields");
    reg_write32(line_addr(1, TS_SLOT + 79), 32'hFFFFFFFF);
    reg_expect(line_addr(1, TS_SLOT + 79), 32'h1F, "TS_SLOT fields");
    reg_write32(line_addr(0, CTX_CFG + 4), 32'hFFFFFFFF);
    reg_expect(line_addr(0, CTX_CFG + 4), 32'h801F00FF, "CTX_CFG fields");
    reg_write32(part_addr(1, CAL_ACTIVE + 9), 32'hF);
    reg_expect(part_addr(1, CAL_ACTIVE + 9), 32'h0, "CAL_ACTIVE after a write");
    reg_expect(part_addr(1, CAL_COMMIT), 32'h0, "CAL_COMMIT");
    reg_expect(line_addr(3, TS_COMMIT), 32'h0, "TS_COMMIT");
    reg_expect(line_addr(3, CTX_CM + 12), 32'h0, "CTX_CM of a disabled context");
    reg_expect(16'h3020 + 16'd13, 32'h0, "CLIENT_FILL of an idle client");

    // back to back across the map
    for (int i = 0; i < partition_count; i++) begin
      reg_write32(REG_SCRATCH, 32'h01020304 << i);
      reg_expect(REG_SCRATCH, 32'h01020304 << i, "SCRATCH written and read back to back");
      reg_write32(line_addr(i, CTX_CFG + 9), 32'h00050000 + i);
      reg_expect(line_addr(i, CTX_CFG + 9), 32'h00050000 + i, "CTX_CFG back to back");
    end

    // reg_req held for four reg_clk cycles after reg_ack must not start a
    // second access, which the next read would take for its own
    reg_access(1'b0, REG_SCRATCH, 32'h0, value, done, 4);
    if (!done || value !== 32'h08101820)
      fail($sformatf("SCRATCH read with reg_req held after reg_ack gives 0x%08h", value));
    reg_expect(REG_ID, ID_VALUE, "ID after a request held past reg_ack");

    // counters
    while (!registers_setup_done)
      @(negedge core_clk);
    words = receivers[10].sent / 4;
    reg_read32(part_addr(1, LANE_DROP + 2), value);
    if (value != words - INGRESS_ENTRIES)
      fail($sformatf("LANE_DROP[2] of partition 1 is %0d after %0d words into an ingress buffer of %0d entries",
                     value, words, INGRESS_ENTRIES));
    reg_expect(part_addr(1, LANE_DROP + 2), 32'h0, "LANE_DROP read again");
    for (int l = 0; l < lane_count; l++) begin
      words = receivers[l].sent / 4;
      reg_read32(part_addr(0, LANE_DROP + l), value);
      if (value != words - INGRESS_ENTRIES)
        fail($sformatf("LANE_DROP[%0d] of partition 0 is %0d after %0d words into an ingress buffer of %0d entries",
                       l, value, words, INGRESS_ENTRIES));
    end
    reg_expect(part_addr(0, LANE_DROP + 4), 32'h0, "LANE_DROP[4] of partition 0 read again");
    for (int c = 0; c < client_count; c++) begin
      if (!filled[c])
        continue;
      check_drop_cleared(c);
      reg_read32(16'h3020 + 16'(c), value);
      if (value < 64 || value > 128)
        fail($sformatf("CLIENT_FILL[%0d] is %0d while overflowing and re-centring", c, value));
    end
    reg_expect(line_addr(3, WATCHDOG_FRAMES), 32'd1, "WATCHDOG_FRAMES after a missing pulse");
    reg_expect(line_addr(3, WATCHDOG_FRAMES), 32'd0, "WATCHDOG_FRAMES read again");
    reg_expect(line_addr(1, CUT_FRAMES), 32'd1, "CUT_FRAMES after an early pulse");
    reg_expect(line_addr(1, CUT_FRAMES), 32'd0, "CUT_FRAMES read again");

    // empty clients of one slot: nominal Cm in the first frame, then
    // nominal - 8 or 0, from a fill of 0; with nominal 8 every data
    // opportunity is an underrun
    deadline = cycle + 5 * FRAME_CYCLES;
    for (int c = 0; c < client_count; c++)
      while (!filled[c] && monitors[empty_line[c]].cm_history[empty_ctx[c]].size() < 3 && cycle < deadline)
        @(negedge core_clk);
    for (int c = 0; c < client_count; c++) begin
      if (filled[c])
        continue;
      nominal = EMPTY_NOMINAL[empty_ctx[c]];
      settled = next_cm(nominal, 0, 1);
      history = monitors[empty_line[c]].cm_history[empty_ctx[c]].size();
      text = "";
      for (int i = 0; i < history; i++)
        text = {text, $sformatf(" %0d", monitors[empty_line[c]].cm_history[empty_ctx[c]][i])};
      if (history < 3) begin
        fail($sformatf("line %0d: context %0d has run %0d frames only", empty_line[c], empty_ctx[c], history));
        continue;
      end
      bad = monitors[empty_line[c]].cm_history[empty_ctx[c]][0] != nominal;
      for (int i = 1; i < history; i++)
        if (monitors[empty_line[c]].cm_history[empty_ctx[c]][i] != settled)
          bad = 1;
      if (bad)
        fail($sformatf("line %0d: context %0d on empty client %0d at nominal Cm %0d has Cm%s; expected %0d, then %0d",
                       empty_line[c], empty_ctx[c], c, nominal, text, nominal, settled));
    end
    for (int c = 20; c < 24; c++) begin
      history = monitors[empty_line[c]].cm_history[5].size();
      value = 0;
      for (int i = 0; i < history; i++)
        value += monitors[empty_line[c]].cm_history[5][i];
      reg_expect(line_addr(empty_line[c], CTX_UNDERRUN + 5), value,
                 $sformatf("CTX_UNDERRUN[5] of line %0d, the sum of its Cm so far", empty_line[c]));
    end
    reg_expect(line_addr(2, CTX_UNDERRUN + 5), 32'h0, "CTX_UNDERRUN[5] of line 2 read again");
    reg_expect(line_addr(2, CTX_CM + 5), 32'h0, "CTX_CM[5] of line 2");
  endtask

  // counters of the clients named, read to clear them or to check them
  task automatic read_client_counters(bit which [32], bit expect_zero, string when);
    logic [31:0] drops;
    logic [31:0] underruns;
    logic [31:0] fill;
    for (int c = 0; c < client_count; c++) begin
      if (!which[c] || client_line[c] < 0 || client_ctx[c] < 0)
        continue;
      reg_read32(16'h3000 + 16'(c), drops);
      reg_read32(line_addr(client_line[c], CTX_UNDERRUN + client_ctx[c]), underruns);
      if (!expect_zero) begin
        counters_cleared = 1;
        continue;
      end
      reg_read32(16'h3020 + 16'(c), fill);
      if (drops != 0 || underruns != 0)
        fail($sformatf("client %0d: CLIENT_DROP %0d and CTX_UNDERRUN %0d %s, CLIENT_FILL %0d",
                       c, drops, underruns, when, fill));
    end
  endtask

  function automatic void set_nominal(int c, int nominal);
    ctx_want[client_line[c]][client_ctx[c]][7:0] = 8'(nominal);
  endfunction

  task automatic run_lane_n_change();
    bit all [32];
    logic [31:0] value;

    // eight lanes at N = 16 in one run of 36 busy slots from slot 8, lane
    // s mod 8 in slot s. The first table's runs from slot 0 count the lanes
    // at N = 8, the N in use after reset, at which the run would make 2,304
    // from slot 0. The lanes are class 0, so rule 3 does not apply, and
    // they offer 350 Mchar/s, which their longest gap of 56 slots keeps
    // within the ingress buffer. Each context has 8 tributary slots and a
    // nominal Cm that holds its buffer near 36 words at N = 16 and near 80
    // at N = 1, which adds a header to every superblock.
    plan_reset();
    for (int l = 0; l < lane_count; l++)
      plan_client(l, 35000, (l < 4) ? 5 : 4, 16, 0, 8);
    plan_build();
    set_lane_slots('{8, 0, 0}, '{36, 0, 0});
    for (int l = 0; l < lane_count; l++) begin
      set_nominal(l, (l < 4) ? 103 : 82);
      all[l] = 1;
    end
    configure_basic();
    wait_cycles(FRAME_CYCLES);
    read_client_counters(all, 0, "");

    // N = 1 written alone stays out of use: the running table would carry
    // 75 bytes a busy visit against the link's 64
    for (int l = 0; l < lane_count; l++)
      lane_cfg_want[0][l][3:0] = 4'd0;
    write_partition(0);
    wait_cycles(2 * FRAME_CYCLES);
    wait_sent_recovered(all, 3);

    // the same table with N = 1 breaks the window rule, and N = 16 stays in use
    commit_partition(0);
    if (cal_expect[0] != 3'b010)
      fail($sformatf("bench: the run of 36 busy slots at N = 1 gives %03b, not 010", cal_expect[0]));
    check_partition(0);
    reg_expect(part_addr(0, CAL_STATUS), 32'h24, "CAL_STATUS after the rejected table");
    wait_cycles(FRAME_CYCLES);
    wait_sent_recovered(all, 3);

    // a table of the same lanes in every other slot is accepted, and N = 1
    // comes into use at its swap
    for (int s = 0; s < slot_count; s++)
      cal_want[0][s] = (s % 2 == 0 && s < 72) ? {1'b1, 3'((s / 2) % 8)} : 4'h0;
    write_partition(0);
    commit_partition(0);
    if (cal_expect[0] != 3'b000)
      fail($sformatf("bench: the table of every other slot at N = 1 gives %03b", cal_expect[0]));
    check_partition(0);
    wait_cycles(2 * FRAME_CYCLES);
    wait_sent_recovered(all, 3);
    for (int l = 0; l < lane_count; l++)
      if (receivers[l].expected_n != 1)
        fail($sformatf("client %0d: no frame at N = 1 after the accepted table, N in use %0d", l, receivers[l].expected_n));

    // table A at N = 3: eight busy slots into slot 79, whose runs into the
    // swap make 728, and two runs of 14
    set_lane_slots('{72, 16, 44}, '{8, 14, 14});
    for (int l = 0; l < lane_count; l++)
      lane_cfg_want[0][l][3:0] = 4'd2;
    write_partition(0);
    commit_partition(0);
    if (cal_expect[0] != 3'b000)
      fail($sformatf("bench: table A at N = 3 gives %03b", cal_expect[0]));
    check_partition(0);
    wait_cycles(FRAME_CYCLES);
    wait_sent_recovered(all, 3);

    // N = 16 with 23 busy slots from slot 0 makes 1,288 at the new N, but
    // frames at N = 3 run on past the swap, so the head counts 2,093 and
    // the table is rejected on the window across the swap
    set_lane_slots('{0, 40, 0}, '{23, 13, 0});
    for (int l = 0; l < lane_count; l++)
      lane_cfg_want[0][l][3:0] = 4'd15;
    write_partition(0);
    commit_partition(0);
    if (cal_expect[0] != 3'b010)
      fail($sformatf("bench: a head of 23 slots after table A gives %03b, not 010", cal_expect[0]));
    check_partition(0);
    reg_expect(part_addr(0, CAL_STATUS), 32'h24, "CAL_STATUS after a head of 23 slots");
    reg_expect(part_addr(0, CAL_ACTIVE + 79), 32'hF, "CAL_ACTIVE[79] after a head of 23 slots");

    // a head of 14 makes 728 + 1,274 = 2,002 across the swap, just inside
    // the bound, and must lose no link word while the old frames end
    set_lane_slots('{0, 30, 0}, '{14, 22, 0});
    write_partition(0);
    commit_partition(0);
    if (cal_expect[0] != 3'b000)
      fail($sformatf("bench: a head of 14 slots after table A gives %03b", cal_expect[0]));
    check_partition(0);
    wait_cycles(2 * FRAME_CYCLES);
    wait_sent_recovered(all, 3);
    for (int l = 0; l < lane_count; l++)
      if (receivers[l].expected_n != 16)
        fail($sformatf("client %0d: no frame at N = 16 after the head of 14 slots, N in use %0d", l, receivers[l].expected_n));

    for (int l = 0; l < lane_count; l++) begin
      reg_read32(part_addr(0, LANE_DROP + l), value);
      if (value != 0)
        fail($sformatf("LANE_DROP[%0d] of partition 0 is %0d", l, value));
    end
    read_client_counters(all, 1, "since traffic started");
  endtask

  // partition 0's calendar as up to three runs of busy slots, the k-th busy
  // slot of the runs in order going to lane k mod 8, so that lanes 0 to 3
  // keep five slots and lanes 4 to 7 four
  function automatic void set_lane_slots(int first [3], int length [3]);
    int k;
    k = 0;
    for (int s = 0; s < slot_count; s++)
      cal_want[0][s] = 4'h0;
    for (int r = 0; r < 3; r++) begin
      for (int i = 0; i < length[r]; i++) begin
        cal_want[0][first[r] + i] = {1'b1, 3'(k % 8)};
        k++;
      end
    end
  endfunction

  task automatic run_small_contexts();
    bit all [32];

    // sixteen FC-200 clients on line 0, each lane on two calendar slots 40
    // apart and each context on two tributary slots at nominal Cm 165, a
    // demand of 5,440 bytes a frame
    plan_reset();
    for (int c = 0; c < 16; c++)
      plan_client(c, RATE_FC200, 2, 8, 0, 2);
    plan_build();
    for (int c = 0; c < 16; c++) begin
      set_nominal(c, 165);
      all[c] = 1;
    end
    configure_basic();
    wait_cycles(FRAME_CYCLES);
    read_client_counters(all, 0, "");
    wait_cycles(window_frames * FRAME_CYCLES);
    wait_sent_recovered(all, 3);
    read_client_counters(all, 1, "over the run");
  endtask

  task automatic run_full_load(int slots);
    bit all [32];
    longint frame_start;

    // 32 FC-800 clients, each lane on seven or eight calendar slots; line l
    // carries lanes 2l and 2l + 1 of every partition on as many tributary
    // slots each
    start_pulses_after_reset();
    plan_reset();
    for (int c = 0; c < client_count; c++)
      plan_client(c, RATE_FC800, slots, 8, (c % 8) / 2, slots);
    plan_build();
    for (int c = 0; c < client_count; c++) begin
      set_nominal(c, 166);
      all[c] = 1;
    end
    arm_receivers();
    for (int l = 0; l < line_count; l++)
      write_line(l);
    for (int p = 0; p < partition_count; p++)
      write_partition(p);

    // the four calendars are committed back to back 1,450 cycles before the
    // slot tables swap, so that every calendar starts 200 to 1,200 cycles
    // before it whatever the phase of slot 0, and every buffer holds 19 to
    // 112 words at the swap. Lanes of eight slots fill 8/7 as fast, so their
    // calendars go 88 cycles later, for 12 to 118 words.
    while (!(monitors[0].in_frame && cycle - monitors[0].sof_cycle < 100))
      @(negedge core_clk);
    frame_start = monitors[0].sof_cycle;
    wait_until(frame_start + ((slots == 8) ? 214 : 126));
    for (int p = 0; p < partition_count; p++)
      commit_partition(p);
    for (int l = 0; l < line_count; l++)
      commit_line(l);
    for (int p = 0; p < partition_count; p++)
      check_partition(p);
    for (int c = 0; c < client_count; c++)
      start_client(c);
    for (int l = 0; l < line_count; l++)
      check_line_status(l, 0);
    wait_swaps();

    // no buffer starts below the dip between two visits, so the counters
    // must stay at 0 from the reset on
    wait_cycles(window_frames * FRAME_CYCLES);
    wait_sent_recovered(all, 3);
    read_client_counters(all, 1, "since reset");
  endtask

  // lane 0 of partition 0 and lane 6 of partition 1 in the slots given. With
  // others set, partition 0 has every other slot busy for lanes 1 to 7, which
  // are of class 0, and partition 1 has lane 7 of class 1 in no slot
  task automatic swap_fill_commit(int slots [7], bit others, bit rejected, string name);
    for (int s = 0; s < slot_count; s++) begin
      cal_want[0][s] = others ? 4'h8 | 4'(1 + s % 7) : 4'h0;
      cal_want[1][s] = 4'h0;
    end
    foreach (slots[i]) begin
      cal_want[0][slots[i]] = 4'h8;
      cal_want[1][slots[i]] = 4'hE;
    end
    lane_cfg_want[1][7] = others ? 32'h17 : 32'h7;
    write_partition(0);
    write_partition(1);
    commit_partition(0);
    commit_partition(1);
    if (rejected && (cal_expect[0] == 3'b000 || cal_expect[0][2]))
      fail($sformatf("bench: table %s gives %03b, not a rejection without the fill bit", name, cal_expect[0]));
    if (!rejected && cal_expect[0] != 3'b000)
      fail($sformatf("bench: table %s gives %03b, not 000", name, cal_expect[0]));
    if (rejected && cal_expect[1] != 3'b100)
      fail($sformatf("bench: table %s of partition 1 gives %03b, not 100", name, cal_expect[1]));
    if (!rejected && cal_expect[1] != 3'b000)
      fail($sformatf("bench: table %s of partition 1 gives %03b, not 000", name, cal_expect[1]));
    check_partition(0);
    check_partition(1);
  endtask

  task automatic run_swap_fill();
    bit all [32];
    logic [31:0] value;
    int table_a [7];
    int table_b [7];
    longint configured;

    // an FC-800 lane whose last visit under table A is at slot 56 and whose
    // first under table B is at slot 20; each table alone is accepted, and
    // the run of B from the fill that A leaves breaks rule 3
    table_a = '{0, 10, 20, 30, 40, 50, 56};
    table_b = '{20, 30, 40, 50, 60, 70, 76};
    plan_reset();
    plan_client(0, RATE_FC800, 7, 8, 0, 8);
    plan_build();
    for (int s = 0; s < slot_count; s++)
      cal_want[0][s] = '0;
    foreach (table_a[i])
      cal_want[0][table_a[i]] = 4'h8;
    all[0] = 1;
    configure_basic();

    // lane 6 of partition 1 takes table A meanwhile, as an FC-800 lane with
    // no traffic, and follows C, D and E below
    configured = cycle;
    lane_cfg_want[1][6] = {client_type[14], 9'b0, 3'(rate_class(RATE_FC800)), 4'd7};
    foreach (table_a[i])
      cal_want[1][table_a[i]] = 4'hE;
    write_partition(1);
    commit_partition(1);
    if (cal_expect[1] != 3'b000)
      fail($sformatf("bench: table A of partition 1 gives %03b, not 000", cal_expect[1]));
    check_partition(1);
    wait_until(configured + FRAME_CYCLES);
    read_client_counters(all, 0, "");

    for (int s = 0; s < slot_count; s++)
      cal_want[0][s] = '0;
    foreach (table_b[i])
      cal_want[0][table_b[i]] = 4'h8;
    write_partition(0);
    commit_partition(0);
    if (cal_expect[0] != 3'b100)
      fail($sformatf("bench: table B after table A gives %03b, not 100", cal_expect[0]));
    check_partition(0);
    reg_expect(part_addr(0, CAL_ACTIVE + 56), 32'h8, "CAL_ACTIVE[56] after table B");
    reg_expect(part_addr(0, CAL_ACTIVE + 76), 32'h0, "CAL_ACTIVE[76] after table B");

    // the same table again, against the carried fill that A left
    commit_partition(0);
    if (cal_expect[0] != 3'b100)
      fail($sformatf("bench: table B committed again gives %03b, not 100", cal_expect[0]));
    check_partition(0);

    // a rejected table leaves the carried fill alone: table D fails on link
    // load alone, with the lane last visited at slot 56, and table E, whose
    // first visit is at slot 8, is accepted only from the lower fill that
    // the evenly spread table C leaves
    swap_fill_commit('{0, 11, 22, 34, 45, 57, 68}, 0, 0, "C");
    wait_cycles(4 * slot_count * 8);
    swap_fill_commit(table_a, 1, 1, "D");
    swap_fill_commit('{8, 19, 30, 42, 53, 65, 76}, 0, 0, "E");

    wait_cycles(FRAME_CYCLES);
    reg_expect(part_addr(0, LANE_DROP), 32'h0, "LANE_DROP[0] of partition 0");
    wait_sent_recovered(all, 3);
    read_client_counters(all, 1, "since traffic started");
  endtask

  // one slot table swap in traffic; the frame start that it waits for is
  // part of the run's time, so the swaps follow one another closely
  task automatic swap_hold_step();
    logic [3:0] line;
    line = 4'b0001;
    write_line(0);
    commit_lines(line);
    wait_swaps();
    wait_cycles(FRAME_CYCLES / 3);
  endtask

  task automatic run_swap_hold();
    bit all [32];
    bit used [80];
    int moved;

    // context 0 carries a 1GbE client of one calendar slot at N = 2 on seven
    // tributary slots at nominal Cm 150, so that it underruns in every
    // frame; context 1 an FC-400 client on four tributary slots
    plan_reset();
    plan_client(0, RATE_GBE, 1, 2, 0, 7);
    plan_client(1, RATE_FC400, 4, 8, 0, 4);
    plan_build();
    set_nominal(0, 150);
    all[0] = 1;
    all[1] = 1;
    receivers[0].underruns_allowed = 1;
    configure_basic();
    wait_cycles(2 * FRAME_CYCLES);

    // only context 1's nominal Cm changes
    ctx_want[0][1][7:0] = ctx_want[0][1][7:0] + 8'd2;
    swap_hold_step();
    ctx_want[0][1][7:0] = ctx_want[0][1][7:0] - 8'd2;
    swap_hold_step();

    // both contexts move to other slots
    moved = 0;
    for (int s = 0; s < slot_count; s++)
      ts_want[0][s] = '0;
    for (int x = 0; x < 2; x++) begin
      for (int i = 0; i < ((x == 0) ? 7 : 4); i++) begin
        ts_used_into(0, used);
        ts_want[0][free_slot_from(used, 3 + 11 * moved)] = {1'b1, 4'(x)};
        moved++;
      end
    end
    swap_hold_step();

    wait_sent_recovered(all, 3);
    note($sformatf("client 0: %0d data groups of 0x00 taken as underruns", receivers[0].empty_groups));
  endtask

  task automatic run_wide_context();
    bit all [32];
    longint calendar_cycle;

    // one lane at N = 16 on 48 calendar slots, offering a word in 95% of rx
    // cycles, and its context on 48 tributary slots at nominal Cm 163,
    // against a rate of 166.3 bytes a slot and frame
    start_pulses_after_reset();
    plan_reset();
    plan_client(0, 95000, 48, 16, 0, 48);
    plan_build();
    set_nominal(0, 163);
    all[0] = 1;

    // the calendar starts once the context runs, which underruns until its
    // buffer fills from empty, and the traffic starts 1.25 frames later,
    // as for the FC-800 clients of workload
    arm_client(0);
    write_line(0);
    commit_lines(4'b0001);
    write_partition(0);
    wait_swaps();
    commit_partition(0);
    check_partition(0);
    calendar_cycle = cycle;
    wait_until(calendar_cycle + FRAME_CYCLES + FRAME_CYCLES / 4);
    start_client(0);

    wait_cycles(FRAME_CYCLES);
    read_client_counters(all, 0, "");
    wait_cycles(2 * window_frames * FRAME_CYCLES);
    wait_sent_recovered(all, 3);
    read_client_counters(all, 1, "over the run");
  endtask

  task automatic run_widest_context();
    bit all [32];
    longint calendar_cycle;

    // two FC-800 lanes of partition 0, each on seven calendar slots at N =
    // 8, a stream of 1,172 bytes a frame: client 0 as the one context of
    // line 0 on 68 tributary slots (17.2 bytes a slot and frame) and client
    // 1 on 64 slots of line 1 (18.3). The nominal Cm of 15 and 16 sits two
    // bytes below the stream, so that the fill settles near 70 words, and
    // the law spans 13 to 20 and 14 to 22 over fills of 0 to 128 words.
    start_pulses_after_reset();
    plan_reset();
    plan_client(0, RATE_FC800, 7, 8, 0, 68);
    plan_client(1, RATE_FC800, 7, 8, 1, 64);
    plan_build();
    set_nominal(0, 15);
    set_nominal(1, 16);
    all[0] = 1;
    all[1] = 1;

    // the contexts start first and underrun until the calendar fills their
    // buffers, as in wide_context
    arm_client(0);
    arm_client(1);
    write_line(0);
    write_line(1);
    commit_lines(4'b0011);
    write_partition(0);
    wait_swaps();
    commit_partition(0);
    check_partition(0);
    calendar_cycle = cycle;
    wait_until(calendar_cycle + FRAME_CYCLES + FRAME_CYCLES / 4);
    start_client(0);
    start_client(1);

    // no slot table swap follows. The frame before a swap takes only its own
    // data groups, so the buffer keeps the words that a wide context draws
    // ahead within a frame (about 48 at 68 slots), and from a settled fill
    // of about 70 words it can overflow.
    wait_cycles(FRAME_CYCLES);
    read_client_counters(all, 0, "");
    wait_cycles(window_frames * FRAME_CYCLES);
    wait_sent_recovered(all, 3);
    read_client_counters(all, 1, "on 68 and 64 slots");
  endtask

  // one wide context on each line, its lane at N = 16 on as many calendar
  // slots as the context has tributary slots, a stream of 166.2 bytes a slot
  // and frame. The nominal Cm of lines 0 to 3 sits 0.2, 1.2, 2.2 and 3.2
  // bytes below it. +law_slots, +law_n and +law_nominal (of line 0, the
  // others one lower each) change the case.
  task automatic run_wide_law(int ts);
    bit all [32];
    int n;
    int nominal;
    longint calendar_cycle;

    n = 16;
    nominal = 166;
    void'($value$plusargs("law_slots=%d", ts));
    void'($value$plusargs("law_n=%d", n));
    void'($value$plusargs("law_nominal=%d", nominal));
    start_pulses_after_reset();
    plan_reset();
    for (int l = 0; l < line_count; l++)
      plan_client(8 * l, 100000, ts, n, l, ts);
    plan_build();
    for (int l = 0; l < line_count; l++) begin
      set_nominal(8 * l, nominal - l);
      all[8 * l] = 1;
    end

    for (int l = 0; l < line_count; l++)
      arm_client(8 * l);
    for (int l = 0; l < line_count; l++)
      write_line(l);
    commit_lines(4'b1111);
    for (int p = 0; p < partition_count; p++)
      write_partition(p);
    wait_swaps();
    for (int p = 0; p < partition_count; p++) begin
      commit_partition(p);
      check_partition(p);
    end
    calendar_cycle = cycle;
    wait_until(calendar_cycle + FRAME_CYCLES + FRAME_CYCLES / 4);
    for (int l = 0; l < line_count; l++)
      start_client(8 * l);

    wait_cycles(13 * FRAME_CYCLES);
    read_client_counters(all, 0, "");
    wait_cycles(12 * FRAME_CYCLES);
    wait_sent_recovered(all, 3);
    read_client_counters(all, 1, $sformatf("on %0d slots", ts));
  endtask

  // one line's share of the sweep below. In each step context 1 is added or
  // removed, and the next frame pulse is placed offset cycles after the
  // TS_COMMIT request rises; the frame after the one that pulse starts
  // begins 3,152 cycles after the step's own, so the lines keep their phases.
  // The table must be in force at that frame start, where TS_STATUS must
  // show no swap pending.
  int commit_first_offset = 95;
  int commit_steps = 10;
  int commit_lines_done = 0;

  task automatic commit_sweep(int line, longint not_before);
    longint start;
    longint target;
    longint ticket;
    reg_op_t op;
    logic [31:0] status;
    slot_table committed;
    int offset;

    while (!(monitors[line].in_frame && monitors[line].last_start >= not_before))
      @(negedge core_clk);
    start = monitors[line].last_start;
    offset = 0;
    for (int step = 0; step <= commit_steps; step++) begin
      wait_until(start + 30);
      if (monitors[line].last_start != start)
        fail($sformatf("line %0d: frame started at cycle %0d, expected at %0d", line, monitors[line].last_start, start));
      pulse_next[line] = start + 2 * FRAME_CYCLES;
      reg_read32(line_addr(line, TS_STATUS), status);
      if (status[2:0] != 3'b010)
        fail($sformatf("line %0d: TS_STATUS 0x%08h a frame after a commit whose request rose %0d cycles before a frame pulse",
                       line, status, offset));
      if (step == commit_steps)
        break;

      // context 1 in slot 5 added or removed
      offset = commit_first_offset + line + 4 * step;
      if (ctx_want[line][1][31]) begin
        ts_want[line][5] = '0;
        ctx_want[line][1] = '0;
      end else begin
        ctx_want[line][1] = {1'b1, 10'b0, 5'(2 * line + 1), 8'b0, 8'd120};
        ts_want[line][5] = {1'b1, 4'd1};
      end
      write_line(line);

      // TS_COMMIT, with the pulse placed from the cycle that its request rose
      wait_until(start + 1570 - offset - 7);
      op.write = 1'b1;
      op.addr = line_addr(line, TS_COMMIT);
      op.wdata = 32'h1;
      op.linger = 0;
      reg_issued++;
      ticket = reg_issued;
      reg_queue.push_back(op);
      ->reg_queued;
      while (reg_raised_ticket < ticket)
        @(reg_raised);
      target = reg_raised_cycle + offset;
      if (target < start + 1545 || target > start + 1590)
        fail($sformatf("bench: line %0d frame pulse at %0d cycles after the last, the register port was busy",
                       line, target - start));
      pulse_next[line] = target;
      committed = new();
      committed.load(ts_dut[line], ctx_dut[line]);
      monitors[line].set_pending(committed, reg_raised_cycle, 1);
      while (reg_completed < ticket)
        @(reg_finished);
      if (!reg_done_of[ticket])
        fail($sformatf("line %0d: TS_COMMIT was dropped", line));
      reg_result_of.delete(ticket);
      reg_done_of.delete(ticket);

      wait_until(target + 2);
      pulse_next[line] = start + 2 * FRAME_CYCLES;
      start += 2 * FRAME_CYCLES;
    end
    commit_lines_done++;
  endtask

  task automatic run_commit_at_frame();
    longint first;

    // two empty contexts a line: context 0 on four slots, context 1 on one,
    // added and removed by the sweep; every data group is 0x00
    plan_reset();
    for (int l = 0; l < line_count; l++) begin
      for (int i = 0; i < 4; i++)
        ts_want[l][10 + 20 * i] = {1'b1, 4'd0};
      ctx_want[l][0] = {1'b1, 10'b0, 5'(2 * l), 8'b0, 8'd100};
      client_line[2 * l] = l;
      client_ctx[2 * l] = 0;
      for (int k = 0; k < 2; k++) begin
        receivers[2 * l + k].active = 1;
        receivers[2 * l + k].restart(0, FOREVER);
        receivers[2 * l + k].expect_silence();
      end
    end

    // lines 0 and 2 start their frames together, and lines 1 and 3 half a
    // frame later; lines 2 and 3 take their steps a frame after lines 0 and
    // 1, so that no two commits need the register port at once
    start_pulses(cycle + 200);
    for (int l = 0; l < line_count; l++)
      pulse_next[l] = cycle + 200 + (l % 2) * (FRAME_CYCLES / 2);
    for (int l = 0; l < line_count; l++)
      write_line(l);
    commit_lines(4'hF);
    wait_swaps();
    first = cycle + 100;
    commit_lines_done = 0;
    for (int l = 0; l < line_count; l++) begin
      fork
        automatic int line = l;
        commit_sweep(line, first + line * (FRAME_CYCLES / 2));
      join_none
    end
    wait (commit_lines_done == line_count);
    commit_deferred();
  endtask

  // context 1 of line 0 on an empty client at nominal Cm 18 runs at Cm 10,
  // whose data groups are 19, 38, ... 190. Its removal is committed once at
  // most seven of them are left and accepted while five or more are, so the
  // table must wait for the frame after next, and would not with a limit
  // of four groups.
  task automatic commit_deferred();
    logic [31:0] status;
    slot_table committed;
    longint frame_start;

    ctx_want[0][1] = {1'b1, 10'b0, 5'd1, 8'b0, 8'd18};
    ts_want[0][5] = {1'b1, 4'd1};
    write_line(0);
    commit_lines(4'b0001);
    wait_swaps();
    frame_start = monitors[0].sof_cycle;
    ctx_want[0][1] = '0;
    ts_want[0][5] = '0;
    write_line(0);

    while (!(monitors[0].sof_cycle > frame_start && monitors[0].cm_settled))
      @(negedge core_clk);
    if (monitors[0].frame_cm[1] != 10)
      fail($sformatf("line 0: context 1 of an empty client at nominal Cm 18 runs at Cm %0d, expected 10",
                     monitors[0].frame_cm[1]));
    while (monitors[0].data_groups_left(1, cycle, 1) > 7)
      @(negedge core_clk);
    frame_start = monitors[0].sof_cycle;
    reg_write32(line_addr(0, TS_COMMIT), 32'h1);
    do
      reg_read32(line_addr(0, TS_STATUS), status);
    while (status[2:1] == 2'b00 && monitors[0].sof_cycle == frame_start);
    if (monitors[0].sof_cycle != frame_start || monitors[0].data_groups_left(1, cycle, 0) < 5)
      fail($sformatf("bench: TS_STATUS read %0d cycles into the frame, too late to show a table accepted with five data groups left",
                     cycle - frame_start));
    if (status[2:0] != 3'b011)
      fail($sformatf("line 0: TS_STATUS 0x%08h after a table accepted with five to seven data groups of Cm 10 left", status));

    while (monitors[0].sof_cycle == frame_start)
      @(negedge core_clk);
    wait_cycles(30);
    reg_expect(line_addr(0, TS_STATUS), 32'h3, "TS_STATUS in the frame after a table that waits for data groups");
    committed = new();
    committed.load(ts_dut[0], ctx_dut[0]);
    monitors[0].set_pending(committed, cycle);
    swap_due[0] = pulse_next[0];
    wait_swaps();
    wait_cycles(30);
    reg_expect(line_addr(0, TS_STATUS), 32'h2, "TS_STATUS after the table that waited for data groups");
  endtask

  // context mixes of the engine's placement: each run puts one table of up
  // to 16 contexts on line 0, within the planned refill, and the line must
  // send no data group as 0x00 while the client buffers hold data

  task automatic run_context_mix(int ts_of [16], int contexts, int first_nominal = 0);
    bit all [32];
    int rate;
    plan_reset();
    for (int c = 0; c < contexts; c++) begin
      rate = (ts_of[c] >= 7) ? RATE_FC800 : (ts_of[c] >= 4) ? RATE_FC400 : (ts_of[c] >= 2) ? RATE_FC200 : RATE_GBE;
      plan_client(c, rate, ts_of[c], 8, 0, ts_of[c]);
      all[c] = 1;
    end
    plan_build();
    if (first_nominal > 0)
      set_nominal(0, first_nominal);
    configure_basic();
    wait_cycles(FRAME_CYCLES);
    read_client_counters(all, 0, "");
    wait_cycles(window_frames * FRAME_CYCLES);
    wait_sent_recovered(all, 3);
    read_client_counters(all, 1, "over the run");
  endtask

  // one wide context beside 15 of one or two slots, 68 slots in all; the
  // context of 53 slots gets a nominal Cm 2.4 bytes a slot below its client,
  // within the specification's 1 to 3, since one step lower overflows its
  // buffer
  task automatic run_mix_wide(int narrow_slots);
    int ts_of [16];
    ts_of[0] = 68 - 15 * narrow_slots;
    for (int c = 1; c < 16; c++)
      ts_of[c] = narrow_slots;
    run_context_mix(ts_of, 16, (narrow_slots == 1) ? 165 : 0);
  endtask

  // 16 contexts of three slots, and of four
  task automatic run_mix_slots(int slots);
    int ts_of [16];
    for (int c = 0; c < 16; c++)
      ts_of[c] = slots;
    run_context_mix(ts_of, 16);
  endtask

  // ten contexts of two slots
  task automatic run_mix_ten();
    int ts_of [16];
    for (int c = 0; c < 16; c++)
      ts_of[c] = 2;
    run_context_mix(ts_of, 10);
  endtask

  // one context of seven slots beside seven of four
  task automatic run_mix_seven();
    int ts_of [16];
    ts_of[0] = 7;
    for (int c = 1; c < 16; c++)
      ts_of[c] = 4;
    run_context_mix(ts_of, 8);
  endtask

  // table swaps beside narrow contexts: line l carries the eight lanes of
  // partition l, of classes 5, 4, 3, 2, 1, 4, 3 and 1 on 7, 4, 2, 1, 1, 4,
  // 2 and 1 calendar slots, as contexts 0 to 7 on as many tributary slots at
  // nominal Cm 164
  int narrow_commits = 8;

  // one commit of the unchanged shadow in each eighth of a frame, at a
  // drawn point of the eighth and in an order that differs by line. The
  // table in force stays the same, so the monitor's copy needs no swap.
  task automatic swap_narrow_commits(int line, longint not_before);
    longint frame;
    logic [63:0] draw;
    int eighth;

    while (!(monitors[line].in_frame && monitors[line].sof_cycle >= not_before))
      @(negedge core_clk);
    frame = monitors[line].sof_cycle;
    for (int step = 0; step < narrow_commits; step++) begin
      eighth = (step + 3 * line) % 8;
      draw = mix64(64'(16 * line + step) ^ 64'h5A3C96E1F00D4B27);
      wait_until(frame + eighth * (FRAME_CYCLES / 8) + longint'(draw[15:0]) % (FRAME_CYCLES / 8));
      note($sformatf("line %0d: TS_COMMIT of the unchanged table %0d cycles into the frame",
                     line, cycle - monitors[line].sof_cycle));
      reg_write32(line_addr(line, TS_COMMIT), 32'h1);
      wait_until(frame + 3 * FRAME_CYCLES - 300);
      reg_expect(line_addr(line, TS_STATUS), 32'h2, "TS_STATUS two frames after a commit of the unchanged table");
      frame += 3 * FRAME_CYCLES;
    end
    commit_lines_done++;
  endtask

  // CLIENT_DROP and CTX_UNDERRUN of every client, which must be 0, with
  // each line's underruns noted in context order
  task automatic narrow_counters(string when);
    logic [31:0] drops;
    logic [31:0] underruns;
    logic [31:0] fill;
    string text;
    int c;
    for (int l = 0; l < line_count; l++) begin
      text = "";
      for (int x = 0; x < lane_count; x++) begin
        c = 8 * l + x;
        reg_read32(16'h3000 + 16'(c), drops);
        reg_read32(line_addr(l, CTX_UNDERRUN + client_ctx[c]), underruns);
        text = {text, $sformatf(" %0d", underruns)};
        if (drops != 0 || underruns != 0) begin
          reg_read32(16'h3020 + 16'(c), fill);
          fail($sformatf("client %0d: CLIENT_DROP %0d and CTX_UNDERRUN %0d %s, CLIENT_FILL %0d",
                         c, drops, underruns, when, fill));
        end
      end
      note($sformatf("line %0d: CTX_UNDERRUN of contexts 0 to 7%s %s", l, text, when));
    end
  endtask

  task automatic run_swap_narrow();
    bit all [32];
    int slots [8];
    int rates [8];
    logic [4:0] moved [80];
    longint first;

    slots = '{7, 4, 2, 1, 1, 4, 2, 1};
    rates = '{RATE_FC800, RATE_FC400, RATE_FC200, RATE_FC100, RATE_GBE, RATE_FC400, RATE_FC200, RATE_GBE};
    plan_reset();
    for (int c = 0; c < client_count; c++) begin
      plan_client(c, rates[c % 8], slots[c % 8], 8, c / 8, slots[c % 8]);
      client_type[c] = 16'h0003;
      all[c] = 1;
    end
    plan_build();
    for (int c = 0; c < client_count; c++)
      set_nominal(c, 164);
    configure_basic();
    wait_cycles(FRAME_CYCLES);
    read_client_counters(all, 0, "");

    // eight commits a line, three frames apart
    first = cycle + 100;
    commit_lines_done = 0;
    for (int l = 0; l < line_count; l++) begin
      fork
        automatic int line = l;
        swap_narrow_commits(line, first);
      join_none
    end
    wait (commit_lines_done == line_count);
    wait_sent_recovered(all, 3);
    narrow_counters("over eight commits of the unchanged table");

    // every context moves three slots on
    for (int l = 0; l < line_count; l++) begin
      for (int s = 0; s < slot_count; s++)
        moved[(s + 3) % 80] = ts_want[l][s];
      for (int s = 0; s < slot_count; s++)
        ts_want[l][s] = moved[s];
      write_line(l);
    end
    commit_lines(4'hF);
    wait_swaps();
    wait_cycles(2 * FRAME_CYCLES);
    wait_sent_recovered(all, 3);
    narrow_counters("across a table that moves every context");
  endtask

  // the widest contexts near the top of the advised range of nominal Cm.
  // Line l carries lane l of partition l, offering a word in every rx cycle,
  // as context 0. Every visit sends a superblock of data or padding, so the
  // stream is set by the calendar alone, at 67 + 8/N bytes a visit and
  // 1,576/640 visits a slot and frame. Line 0 has 68 slots on a lane of 68
  // at N = 16 and nominal Cm 164 (166.2 bytes a slot and frame, 2.2 above),
  // line 1 68 slots on a lane of 63 at N = 16 and 151 (154.0, 3.0 above),
  // line 2 60 on 60 at N = 10 and 164 (167.0, 3.0 above) and line 3 68 on
  // 68 at N = 16 and 165 (1.2 above).
  int widest_settle_frames = 13;
  int widest_window_frames = 12;

  task automatic run_widest_above();
    bit all [32];
    int slots [4];
    int lane_slots [4];
    int n [4];
    int nominal [4];
    real above;
    int low;
    int high;
    int count;
    int c;
    logic [31:0] drops;
    logic [31:0] underruns;
    logic [31:0] fill;
    longint calendar_cycle;

    slots = '{68, 68, 60, 68};
    lane_slots = '{68, 63, 60, 68};
    n = '{16, 16, 10, 16};
    nominal = '{164, 151, 164, 165};
    start_pulses_after_reset();
    plan_reset();
    for (int p = 0; p < partition_count; p++) begin
      c = 9 * p;
      plan_client(c, 100000, lane_slots[p], n[p], p, slots[p]);
      client_type[c] = 16'h0003;
    end
    plan_build();
    for (int p = 0; p < partition_count; p++) begin
      set_nominal(9 * p, nominal[p]);
      all[9 * p] = 1;
    end

    // the contexts start first and underrun until the calendars fill their
    // buffers, as in wide_context
    for (int p = 0; p < partition_count; p++)
      arm_client(9 * p);
    for (int l = 0; l < line_count; l++)
      write_line(l);
    commit_lines(4'hF);
    for (int p = 0; p < partition_count; p++)
      write_partition(p);
    wait_swaps();
    for (int p = 0; p < partition_count; p++) begin
      commit_partition(p);
      if (cal_expect[p] != 3'b000)
        fail($sformatf("bench: the calendar of %0d slots at N = %0d gives %03b", lane_slots[p], n[p], cal_expect[p]));
    end
    for (int p = 0; p < partition_count; p++)
      check_partition(p);
    calendar_cycle = cycle;
    wait_until(calendar_cycle + FRAME_CYCLES + FRAME_CYCLES / 4);
    for (int p = 0; p < partition_count; p++)
      start_client(9 * p);

    wait_cycles(widest_settle_frames * FRAME_CYCLES);
    read_client_counters(all, 0, "");
    wait_cycles(widest_window_frames * FRAME_CYCLES);
    wait_sent_recovered(all, 3);

    for (int p = 0; p < partition_count; p++) begin
      count = monitors[p].cm_history[0].size();
      low = 190;
      high = 0;
      for (int i = (count > widest_window_frames) ? count - widest_window_frames : 0; i < count; i++) begin
        low = (monitors[p].cm_history[0][i] < low) ? monitors[p].cm_history[0][i] : low;
        high = (monitors[p].cm_history[0][i] > high) ? monitors[p].cm_history[0][i] : high;
      end
      above = words_per_frame(9 * p) * 8.0 / real'(slots[p]) - real'(nominal[p]);
      reg_read32(16'h3000 + 16'(9 * p), drops);
      reg_read32(line_addr(p, CTX_UNDERRUN), underruns);
      reg_read32(16'h3020 + 16'(9 * p), fill);
      note($sformatf("line %0d: %0d slots on a lane of %0d at N = %0d, %.2f bytes a slot and frame above nominal Cm %0d, Cm %0d to %0d, CLIENT_DROP %0d, CTX_UNDERRUN %0d, CLIENT_FILL %0d",
                     p, slots[p], lane_slots[p], n[p], above, nominal[p], low, high, drops, underruns, fill));
      if (drops != 0 || underruns != 0)
        fail($sformatf("client %0d: CLIENT_DROP %0d and CTX_UNDERRUN %0d over %0d frames on %0d slots, %.1f above nominal Cm %0d",
                       9 * p, drops, underruns, widest_window_frames, slots[p], above, nominal[p]));
    end
  endtask

  // a context's first frame cut by a pulse before its next Cm is ready.
  // Line 0 carries lane 0 of partition 0 at N = 16 and type 0x0003, offering
  // a word in every rx cycle, on 68 calendar slots, as context 0 on 68
  // tributary slots at nominal Cm 164. The calendar runs first, so the
  // client buffer overflows with pad superblocks until the context starts.
  // Line 1 carries contexts of empty clients of partition 1, which the law
  // holds 8 below their nominal Cm: context 2 (client 9) on four slots at
  // 165, context 5 (client 10) on two at 150 and context 7 (client 11) on
  // three at 120. Both lines run on watchdog frames until the pulses cut
  // the first frame of their tables.
  int cut_first_at = 600;
  int cut_late_at = 1280;
  int cut_change_at = 900;
  int cut_reuse_at = 300;
  int cut_watch_frames = 10;

  // a pulse cuts line l's frame t cycles after its word 0 once the pending
  // table is in force there, and the pulses go on every 1,576 cycles
  task automatic cut_swap_frame(int line, int t, output longint cut);
    while (monitors[line].pending_valid)
      @(negedge core_clk);
    cut = monitors[line].sof_cycle + t;
    pulse_extra[line] = cut;
    pulse_next[line] = cut + FRAME_CYCLES;
    pulses_on = 1;
  endtask

  task automatic expect_cm_after_cut(int line, longint cut, int x, int expected, string what);
    while (!(monitors[line].in_frame && monitors[line].sof_cycle >= cut && monitors[line].cm_settled))
      @(negedge core_clk);
    note($sformatf("line %0d: context %0d at Cm %0d in the frame after the cut, %s", line, x, monitors[line].frame_cm[x], what));
    if (monitors[line].frame_cm[x] != expected)
      fail($sformatf("line %0d: context %0d at Cm %0d in the frame after the cut, expected %0d (%s)",
                     line, x, monitors[line].frame_cm[x], expected, what));
  endtask

  // the law value of line 1's empty contexts in a frame that is not cut
  task automatic expect_law_line1(longint after, int x, int nominal, int ts);
    while (!(monitors[1].in_frame && monitors[1].sof_cycle > after && monitors[1].cm_settled))
      @(negedge core_clk);
    if (monitors[1].frame_cm[x] != next_cm(nominal, 0, ts))
      fail($sformatf("line 1: empty context %0d at Cm %0d, expected %0d from nominal Cm %0d",
                     x, monitors[1].frame_cm[x], next_cm(nominal, 0, ts), nominal));
  endtask

  task automatic run_cut_first();
    bit all [32];
    longint cut;
    longint cut_late;
    longint cut_change;
    longint cut_reuse;
    longint after;

    plan_reset();
    plan_client(0, 100000, 68, 16, 0, 68);
    client_type[0] = 16'h0003;
    plan_build();
    set_nominal(0, 164);
    all[0] = 1;
    for (int i = 0; i < 4; i++)
      ts_want[1][5 + 20 * i] = {1'b1, 4'd2};
    for (int i = 0; i < 2; i++)
      ts_want[1][12 + 40 * i] = {1'b1, 4'd5};
    for (int i = 0; i < 3; i++)
      ts_want[1][17 + 25 * i] = {1'b1, 4'd7};
    ctx_want[1][2] = {1'b1, 10'b0, 5'd9, 8'b0, 8'd165};
    ctx_want[1][5] = {1'b1, 10'b0, 5'd10, 8'b0, 8'd150};
    ctx_want[1][7] = {1'b1, 10'b0, 5'd11, 8'b0, 8'd120};
    for (int c = 9; c <= 12; c++) begin
      receivers[c].active = 1;
      receivers[c].restart(0, FOREVER);
      receivers[c].expect_silence();
    end

    // calendar, then the slot tables on watchdog frames
    arm_client(0);
    write_partition(0);
    commit_partition(0);
    check_partition(0);
    reg_expect(part_addr(0, CAL_STATUS), 32'h2, "CAL_STATUS after the calendar of 68 slots");
    write_line(0);
    write_line(1);
    commit_lines(4'b0011);
    cut_swap_frame(0, cut_first_at, cut);
    cut_swap_frame(1, cut_late_at, cut_late);
    if (monitors[0].watchdog_frames == 0 || monitors[0].cut_frames != 0)
      fail("bench: line 0 should have run on watchdog frames alone up to its first pulse");

    // the counters are cleared once the buffer has re-centred, before the cut
    reg_expect(line_addr(0, TS_STATUS), 32'h2, "TS_STATUS in the first frame of the table");
    wait_until(cut - cut_first_at + 250);
    read_client_counters(all, 0, "");
    if (cycle >= cut)
      fail("bench: the counters of line 0 were cleared after the cut");

    // traffic starts once a core header has passed the bytes that the cut lost
    wait_until(cut + 200);
    start_client(0);
    expect_cm_after_cut(0, cut, 0, 164, "its first frame cut at t = 600");
    expect_cm_after_cut(1, cut_late, 2, 165, "its first frame cut at t = 1280");
    expect_cm_after_cut(1, cut_late, 5, 150, "its first frame cut at t = 1280");
    expect_cm_after_cut(1, cut_late, 7, 120, "its first frame cut at t = 1280");

    // line 1: context 2 from nominal Cm 165 to 100, context 5 off, context 7
    // to client 12
    after = monitors[1].sof_cycle;
    expect_law_line1(after, 2, 165, 4);
    ctx_want[1][2][7:0] = 8'd100;
    ctx_want[1][5] = '0;
    for (int i = 0; i < 2; i++)
      ts_want[1][12 + 40 * i] = '0;
    ctx_want[1][7][20:16] = 5'd12;
    write_line(1);
    commit_lines(4'b0010);
    cut_swap_frame(1, cut_change_at, cut_change);
    expect_cm_after_cut(1, cut_change, 2, 100, "its nominal Cm changed from 165 to 100");
    expect_cm_after_cut(1, cut_change, 7, 120, "its client changed");

    // line 1: context 5 back on client 10 at nominal Cm 60, context 2 one
    // slot on; context 7 is kept and keeps its Cm
    after = monitors[1].sof_cycle;
    expect_law_line1(after, 2, 100, 4);
    ctx_want[1][5] = {1'b1, 10'b0, 5'd10, 8'b0, 8'd60};
    for (int i = 0; i < 2; i++)
      ts_want[1][12 + 40 * i] = {1'b1, 4'd5};
    for (int i = 0; i < 4; i++) begin
      ts_want[1][5 + 20 * i] = '0;
      ts_want[1][6 + 20 * i] = {1'b1, 4'd2};
    end
    write_line(1);
    commit_lines(4'b0010);
    cut_swap_frame(1, cut_reuse_at, cut_reuse);
    expect_cm_after_cut(1, cut_reuse, 5, 60, "re-enabled at nominal Cm 60");
    expect_cm_after_cut(1, cut_reuse, 2, 100, "moved one slot on");
    expect_cm_after_cut(1, cut_reuse, 7, next_cm(120, 0, 3), "kept");

    wait_until(cut + cut_watch_frames * FRAME_CYCLES);
    wait_sent_recovered(all, 3);
    read_client_counters(all, 1, "over ten frames after the cut");
    reg_expect(line_addr(0, CUT_FRAMES), 32'h1, "line 0 CUT_FRAMES");
    reg_expect(line_addr(1, CUT_FRAMES), 32'h3, "line 1 CUT_FRAMES");
    if (monitors[0].kept_checks != 1 || monitors[1].kept_checks != 8)
      fail($sformatf("bench: %0d and %0d Cm values judged after cuts on lines 0 and 1, expected 1 and 8",
                     monitors[0].kept_checks, monitors[1].kept_checks));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    wait (monitors[3] != null);
    note($sformatf("run %s, core clock %.4f ns", test_name, core_period));
    if ($test$plusargs("verbose")) begin
      for (int l = 0; l < line_count; l++)
        monitors[l].verbose = 1;
      for (int c = 0; c < client_count; c++)
        receivers[c].verbose = 1;
    end
    power_on_reset();
    case (test_name)
      "workload": run_workload();
      "slow_clients": run_slow_clients();
      "tables": run_tables();
      "one_lane": run_one_lane();
      "reset_rx": run_reset_rx();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      "reset_all": run_reset_all();
      "frame_pulse": run_frame_pulse();
      "table_change": run_table_change();
      "registers": run_registers();
      "lane_n_change": run_lane_n_change();
      "small_contexts": run_small_contexts();
      "full_load": run_full_load(7);
      "full_load_85": run_full_load(8);
      "swap_fill": run_swap_fill();
      "swap_hold": run_swap_hold();
      "wide_context": run_wide_context();
      "widest_context": run_widest_context();
      "wide_law": run_wide_law(68);
      "commit_at_frame": run_commit_at_frame();
      "mix_wide_one": run_mix_wide(1);
      "mix_wide_two": run_mix_wide(2);
      "mix_three": run_mix_slots(3);
      "mix_four": run_mix_slots(4);
      "mix_ten": run_mix_ten();
      "mix_seven": run_mix_seven();
      "swap_narrow": run_swap_narrow();
      "widest_above": run_widest_above();
      "cut_first": run_cut_first();
      default: fail($sformatf("no run named %s", test_name));
    endcase
    finish_run();
  end

endmodule
