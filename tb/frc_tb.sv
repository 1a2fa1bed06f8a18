// The 1 fs precision keeps half and quarter periods and the reset leads exact at 0.909 ns. On a
// 1 ps grid the 454.5 ps half period ran as 455 ps, and clk drifted off the model's edges.
`timescale 1ns/1fs
// FRC top-level testbench with its own reference model
module frc_tb;

  // sizes
  localparam int N = frc_pkg::NUM_CONTEXTS;
  localparam int RING = frc_pkg::RING_WORDS;
  localparam int MAX_COUNT = RING - 1;
  localparam int LONG_LINE = RING - 7;
  localparam int FRAME_COUNT_MAX = 262143;
  // a power of two, so history slots are taken with a mask
  localparam int HIST = 64;

  // The simulator mishandles a queue method called on an element of an array of queues whose size
  // is not a power of two: it works on an empty copy and writes that back over the queue. The
  // per-context queues are therefore sized for every tdest value, and only the first N are used.
  localparam int DESTS = 16;

  // checker margins, in clk cycles
  localparam int LAG = 5;
  localparam int VISIBLE = 12;
  // A read behind a full write queue may wait up to N-2 cycles (FRC interface, Ordering where
  // requests meet), which also covers the two idle cycles of a short packet.
  localparam int STALL_LIMIT = N - 2;
  localparam int GIVEBACK = 12;
  localparam int GRANT_SLACK = 3;
  localparam int CONFIG_SETTLE = 16;

  // Complete packets go first. A packet ended at edge L is complete to the scheduler from edge L+4,
  // and a start is decided at least 4 edges before its header leaves, so a packet still open 4
  // edges before its header leaves was chosen while it was arriving.
  localparam int START_LEAD = 4;
  // A rival counts only when it was surely eligible and complete at that decision: 8 edges of
  // pipeline, a few edges of bank stalls and the one-edge credit flag fit well inside 24.
  localparam int RIVAL_WAIT = 24;

  // bucket timing hypotheses: frame event offset, frame start offset, first counting ref edge
  localparam int DFE_MIN = -4;
  localparam int DFE_COUNT = 13;
  localparam int NHYP = DFE_COUNT * 2 * 4;

  localparam real REF_PHASE = 3.37;
  localparam real REF_PERIOD = 10.0;

  // largest distance in ns between a falling edge of clk and the model's grid
  localparam real GRID_TOLERANCE = 0.0005;

  // packet types
  localparam logic [7:0] T_LINE = 8'h01;
  localparam logic [7:0] T_FS = 8'h02;
  localparam logic [7:0] T_FE = 8'h03;
  localparam logic [7:0] T_WR = 8'h04;
  localparam logic [7:0] T_RD = 8'h05;
  localparam logic [7:0] T_ST = 8'h06;

  // decisions
  localparam int PASS = 0;
  localparam int BUFFERED = 1;
  localparam int DECIMATED = 2;
  localparam int SKIPPED = 3;

  // register addresses
  localparam int A_CONTROL = 'h00;
  localparam int A_RATE = 'h01;
  localparam int A_DEPTH = 'h02;
  localparam int A_PASS = 'h03;
  localparam int A_DEC = 'h04;
  localparam int A_HWM = 'h05;
  localparam int A_LOW = 'h06;
  localparam int A_MAXPKT = 'h07;
  localparam int A_BUCKET = 'h10;
  localparam int A_OCC = 'h11;
  localparam int A_ISPC = 'h12;
  localparam int A_DECISION = 'h13;
  localparam int A_FPASS = 'h20;
  localparam int A_FBUF = 'h21;
  localparam int A_FDEC = 'h22;
  localparam int A_FSKIP = 'h23;
  localparam int A_DROPPED = 'h24;
  localparam int A_MERGED = 'h25;
  localparam int A_PERR = 'h26;
  localparam int A_BAD = 'h28;

  // sender modes
  localparam int M_CREDIT = 0;
  localparam int M_FORCE = 1;
  localparam int M_AWAIT = 2;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  user;
    logic [3:0]   dest;
    bit           last;
    bit           sop;
    int           gap;
    int           mode;
    int           need;
    int           tag;
    bit           mark;
  } beat_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  user;
    bit           last;
    bit           either;
    bit           head;
    bit           close;
    int           ingest;
    int           tag;
    bit           mark;
    int           pkt;
    int           snap;
    int           snap_edge;
  } word_t;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ref_free = 1'b0;
  logic         ref_enable = 1'b1;
  logic         ref_enable_q = 1'b1;
  wire          ref_clk = ref_free & ref_enable_q;
  logic         ref_rst_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         s_valid = 1'b0;
  logic [255:0] s_data = '0;
  logic [31:0]  s_user = '0;
  logic [3:0]   s_dest = '0;
  logic         s_last = 1'b0;
  wire          s_credit_valid;
  wire  [3:0]   s_credit_dest;
  wire          m_valid;
  wire  [255:0] m_data;
  wire  [31:0]  m_user;
  wire  [3:0]   m_dest;
  wire          m_last;
  logic         m_credit_valid = 1'b0;
  logic [3:0]   m_credit_dest = '0;
  wire          parity_error;
  wire  [15:0]  scan_out;

  frc dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ref_clk            (ref_clk),
    .ref_rst_n          (ref_rst_n),
    .s_axis_tvalid      (s_valid),
    .s_axis_tdata       (s_data),
    .s_axis_tuser       (s_user),
    .s_axis_tdest       (s_dest),
    .s_axis_tlast       (s_last),
    .s_axis_credit_valid(s_credit_valid),
    .s_axis_credit_dest (s_credit_dest),
    .m_axis_tvalid      (m_valid),
    .m_axis_tdata       (m_data),
    .m_axis_tuser       (m_user),
    .m_axis_tdest       (m_dest),
    .m_axis_tlast       (m_last),
    .m_axis_credit_valid(m_credit_valid),
    .m_axis_credit_dest (m_credit_dest),
    .parity_error       (parity_error),
    .scan_en            (1'b0),
    .scan_mode          (scan_mode),
    .scan_in            (16'd0),
    .scan_out           (scan_out)
  );

  // loop bounds kept in variables so that the build does not unroll them
  int contexts = N;
  int hypotheses = NHYP;
  int history = HIST;
  int ref_models = 4;
  int horizon = 16;
  int slots = 32;

  // clocks
  real period = 1.0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    forever #(period / 2.0) clk = ~clk;
  end

  // The time base is kept on a fixed grid, so holding it only gates edges out.
  initial begin
    #(REF_PHASE);
    forever begin
      ref_free = ~ref_free;
      #(REF_PERIOD / 2.0);
    end
  end

  always @(negedge ref_free) ref_enable_q <= ref_enable;

  int edge_count = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // time base as each hypothesis sees it: index j starts counting on the (j+1)-th ref edge after release
  int ref_count [4] = '{0, 0, 0, 0};
  int ref_since [4] = '{0, 0, 0, 0};
  int gray_sample [4] = '{0, 0, 0, 0};

  // The counter moves to clk in test mode. scan_mode only changes while ref_rst_n is low, so the
  // switch cannot add a count.
  wire time_base_clk = scan_mode ? clk : ref_clk;

  always @(posedge time_base_clk or negedge ref_rst_n) begin
    for (int j = 0; j < ref_models; j++) begin
      if (!ref_rst_n) begin
        ref_count[j] <= 0;
        ref_since[j] <= 0;
      end else begin
        if (ref_since[j] >= j) ref_count[j] <= (ref_count[j] + 1) % 256;
        if (ref_since[j] < 15) ref_since[j] <= ref_since[j] + 1;
      end
    end
  end

  always @(posedge clk) for (int j = 0; j < ref_models; j++) gray_sample[j] <= ref_count[j];

  // run control
  string test_name = "";
  int unsigned seed = 1;
  int unsigned rng_state = 32'h1234_5678;
  int errors = 0;
  int longest_idle = 0;
  int phase_idle = 0;
  int trace_from = -1;
  int trace_length = 80;
  int max_edges = 20000;
  bit judge = 1'b0;

  function automatic int unsigned rnd();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rnd_range(int lo, int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  // Both are kept out of line, as they are called from many places.
  function automatic logic [255:0] random_bits(inout int unsigned state);
    /*verilator no_inline_task*/
    logic [255:0] d;
    for (int i = 0; i < 8; i++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      d[32*i +: 32] = state;
    end
    return d;
  endfunction

  function automatic logic [255:0] rnd256();
    return random_bits(rng_state);
  endfunction

  function automatic logic [31:0] parity_of(logic [255:0] d);
    /*verilator no_inline_task*/
    logic [31:0] p;
    for (int i = 0; i < 32; i++) p[i] = ^d[8*i +: 8];
    return p;
  endfunction

  task automatic finish_run();
    $display("FIGURE longest_ready_idle_cycles %0d", longest_idle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  task automatic fail(string msg);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, msg);
    if (errors >= 25) begin
      $display("too many errors, stopping");
      finish_run();
    end
  endtask

  // ------------------------------------------------------------------
  // reference model state
  // ------------------------------------------------------------------

  // reset and acceptance
  bit in_reset = 1'b1;
  int rel_edge = 1 << 30;
  int accept_edge = 1 << 30;
  int quiet_until = 1 << 30;
  int live_edge = 1 << 30;
  int first_grant = -1;

  // registers
  int    enable [N];
  longint rate [N];
  longint depth [N];
  longint pass_level [N];
  longint dec_level [N];
  int    hwm [N];
  int    low_mark [N];
  int    max_packet [N];
  int    hwm_prev [N];
  int    mp_prev [N];
  int    hwm_edge [N];
  int    mp_edge [N];

  // frame state and counters
  int decision [N];
  int frame_words [N];
  int frames [N][4];
  int dropped [N];
  int merged [N];
  int bad_beats;

  // credits
  int held [N];
  int isp_cum [N];
  int sent_cum [N];
  int ingest_cum [N];
  int ring_index [N];
  int perr_cum [N];
  int isp_hist [N][HIST];
  int sent_hist [N][HIST];
  int ingest_hist [N][HIST];
  int perr_hist [N][HIST];
  int gb_hist [N][HIST];
  int gb_last [N];
  int gb_edge [N][HIST];

  // expected egress words
  word_t eq [DESTS][$];
  bit eg_open;
  int eg_ctx;
  int next_pkt;
  int starts;
  int start_ctx;
  int start_pkt = -1;
  int start_ingest = -1;

  // edge at which each packet's last word or early end was sampled, by packet number
  localparam int PKT_SLOTS = 4096;
  int done_pkt [PKT_SLOTS];
  int done_at [PKT_SLOTS];

  // early ends
  bit awaiting [N];
  int await_pkt [N];
  int await_clear [N];
  int closes_expected;

  // ingress packet state
  bit in_pkt;
  int pkt_ctx;
  bit pkt_drop;
  logic [7:0] pkt_type;
  int pkt_n;
  int pkt_k;
  int pkt_written;
  bit pkt_binned;
  int pkt_id;
  logic [127:0] half_data;
  logic [15:0] half_user;

  // parity_error tracking
  int first_mismatch;
  int first_perr;
  int last_mismatch;
  bit perr_before;
  bit mismatch_before;

  // A write to PARITY_ERRORS whose header is sampled at edge t clears parity_error at edge t+3,
  // unless a mismatching beat is on the egress ports after edge t+2.
  localparam int CLEAR_DELAY = 3;
  int clear_due [$];
  int clear_write_edge = -1;
  int clears_met = 0;

  // accepted config writes by edge, for the report of a fall
  int write_edge_at [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int write_addr_at [8];

  // beats shaped as a write to PARITY_ERRORS that the ingress does not take, by edge
  localparam int R_DEST = 0;
  localparam int R_CREDIT = 1;
  localparam int R_CHECK = 2;
  localparam int R_EARLY = 3;
  localparam int R_INSIDE = 4;
  int refused_edge_at [8] = '{-1, -1, -1, -1, -1, -1, -1, -1};
  int refused_why_at [8];
  int refused_ctx_at [8];
  int refused_last = -1;

  // liveness tracking
  int stall_limit = STALL_LIMIT;
  int long_idle_runs;
  int stall_run;
  int starve [N];
  int qualify_run [N];
  int no_grant_run;

  // measurements
  int in_count_total;
  int eg_count_total;
  int in_tag_first [8];
  int in_tag_last [8];
  int eg_tag_first [8];
  int eg_tag_last [8];
  int in_count_at [$];
  int eg_count_at [$];
  int cut_latency [$];

  // bucket hypotheses
  longint hb [NHYP][N];
  longint hrate [NHYP][N];
  longint hdepth [NHYP][N];
  longint hhist [NHYP][N][32];
  bit hlive [NHYP];

  // A context whose RATE, DEPTH and frame debits have all been zero since reset holds a bucket of
  // exactly zero under every timing, so the hypotheses leave it out until that changes.
  bit bucket_zero [N];

  // A bucket with a RATE of zero, within its cap and with every event applied by every hypothesis
  // does not move. Once its history has held that value for a whole window, slots pass it over.
  int still_from [N];
  int last_event [N];
  bit slot_skip [N];
  int ticks_edge = -1;
  int slot_done;
  bit model_lost;

  // bucket events by ingress edge
  int ev_edge [N][HIST];
  int ev_fe [N][HIST];
  longint ev_rate [N][HIST];
  longint ev_depth [N][HIST];
  int ev_fs [N][HIST];
  int ev_fs_en [N][HIST];
  longint ev_fs_pass [N][HIST];
  longint ev_fs_dec [N][HIST];
  int ev_fs_behind [N][HIST];

  // time base as the core counts it
  int core_prev [4];
  bit tick_rec [4][HIST];
  int tick_edge [4][HIST];
  bit tick_pred [4][16];

  // BUCKET reads: the model's range per hypothesis, kept until the answer leaves the egress
  localparam int PROBES = 64;
  int     probes = PROBES;
  bit     probe_used [PROBES];
  int     probes_open;
  int     snaps_open;
  bit     probe_ready [PROBES];
  bit     probe_seen [PROBES];
  int     probe_ctx [PROBES];
  int     probe_edge [PROBES];
  int     probe_early [PROBES];
  int     probe_value [PROBES];
  bit     snap_used [PROBES];
  bit     snap_ready [PROBES];
  bit     snap_seen [PROBES];
  int     snap_ctx [PROBES];
  int     snap_addr [PROBES];
  int     snap_edge [PROBES];
  int     snap_value [PROBES];
  int     snap_lo [PROBES];
  int     snap_hi [PROBES];
  longint probe_lo [PROBES][NHYP];
  longint probe_hi [PROBES][NHYP];

  // BUCKET answers as they leave, for the runs that measure them
  int answer_ctx [$];
  int answer_edge [$];
  int answer_value [$];
  int perr_answers [$];

  // ------------------------------------------------------------------
  // stimulus state
  // ------------------------------------------------------------------

  int drv_tag = 0;
  bit drv_mark = 1'b0;
  beat_t oq [$];
  beat_t cq [DESTS][$];
  beat_t cur [$];
  beat_t pb [$];
  int rr_send;
  bit sender_hold;
  int idle_percent;
  int fs_block_until;

  // ISP model
  int isp_owed [N];
  bit isp_auto [N];
  bit isp_paused [N];
  int isp_gap [N];
  int isp_last [N];
  int isp_idle_percent;
  int isp_rr;
  int force_credit_dest;
  int force_credit_edges;

  // ------------------------------------------------------------------
  // helpers on histories
  // ------------------------------------------------------------------

  // which: 0 ISP credits, 1 sent, 2 ingested, 3 parity mismatches
  function automatic int at_edge(int which, int c, int e);
    int t = edge_count;
    if (e >= t) begin
      case (which)
        0: return isp_cum[c];
        1: return sent_cum[c];
        2: return ingest_cum[c];
        default: return perr_cum[c];
      endcase
    end
    if (e < t - HIST + 1) e = t - HIST + 1;
    if (e < 0) return 0;
    case (which)
      0: return isp_hist[c][e & (HIST - 1)];
      1: return sent_hist[c][e & (HIST - 1)];
      2: return ingest_hist[c][e & (HIST - 1)];
      default: return perr_hist[c][e & (HIST - 1)];
    endcase
  endfunction

  function automatic int isp_at(int c, int e);
    return at_edge(0, c, e);
  endfunction

  function automatic int sent_at(int c, int e);
    return at_edge(1, c, e);
  endfunction

  function automatic int ingest_at(int c, int e);
    return at_edge(2, c, e);
  endfunction

  function automatic int perr_at(int c, int e);
    return at_edge(3, c, e);
  endfunction

  function automatic int recent_giveback(int c, int t);
    int sum = 0;
    if (gb_last[c] < t - GIVEBACK) return 0;
    for (int e = t - GIVEBACK; e <= t; e++)
      if (e >= 0 && gb_edge[c][e & (HIST - 1)] == e) sum += gb_hist[c][e & (HIST - 1)];
    return sum;
  endfunction

  function automatic int hwm_min(int c);
    if (edge_count - hwm_edge[c] < CONFIG_SETTLE) return (hwm_prev[c] < hwm[c]) ? hwm_prev[c] : hwm[c];
    return hwm[c];
  endfunction

  function automatic int hwm_max(int c);
    if (edge_count - hwm_edge[c] < CONFIG_SETTLE) return (hwm_prev[c] > hwm[c]) ? hwm_prev[c] : hwm[c];
    return hwm[c];
  endfunction

  function automatic int mp_min(int c);
    if (edge_count - mp_edge[c] < CONFIG_SETTLE) return (mp_prev[c] < max_packet[c]) ? mp_prev[c] : max_packet[c];
    return max_packet[c];
  endfunction

  function automatic int mp_max(int c);
    if (edge_count - mp_edge[c] < CONFIG_SETTLE) return (mp_prev[c] > max_packet[c]) ? mp_prev[c] : max_packet[c];
    return max_packet[c];
  endfunction

  function automatic void give_back(int c, int e);
    if (gb_edge[c][e & (HIST - 1)] != e) begin
      gb_edge[c][e & (HIST - 1)] = e;
      gb_hist[c][e & (HIST - 1)] = 0;
    end
    gb_hist[c][e & (HIST - 1)]++;
    gb_last[c] = e;
  endfunction

  function automatic void ev_touch(int c, int e);
    last_event[c] = e;
    still_from[c] = -1;
    if (!bucket_zero[c]) ticks_now();
    if (ev_edge[c][e & (HIST - 1)] != e) begin
      ev_edge[c][e & (HIST - 1)] = e;
      ev_fe[c][e & (HIST - 1)] = -1;
      ev_rate[c][e & (HIST - 1)] = -1;
      ev_depth[c][e & (HIST - 1)] = -1;
      ev_fs[c][e & (HIST - 1)] = -1;
    end
  endfunction

  // ------------------------------------------------------------------
  // model reset
  // ------------------------------------------------------------------

  task automatic model_reset();
    for (int c = 0; c < contexts; c++) begin
      enable[c] = 0;
      rate[c] = 0;
      depth[c] = 0;
      pass_level[c] = 0;
      dec_level[c] = 0;
      hwm[c] = RING;
      low_mark[c] = RING / 2;
      max_packet[c] = RING;
      hwm_prev[c] = RING;
      mp_prev[c] = RING;
      hwm_edge[c] = -100;
      mp_edge[c] = -100;
      decision[c] = PASS;
      frame_words[c] = 0;
      for (int d = 0; d < 4; d++) frames[c][d] = 0;
      dropped[c] = 0;
      merged[c] = 0;
      held[c] = 0;
      bucket_zero[c] = 1'b1;
      still_from[c] = -1;
      last_event[c] = -1000;
      isp_cum[c] = 0;
      sent_cum[c] = 0;
      ingest_cum[c] = 0;
      ring_index[c] = 0;
      perr_cum[c] = 0;
      gb_last[c] = -1000;
      for (int i = 0; i < history; i++) begin
        isp_hist[c][i] = 0;
        sent_hist[c][i] = 0;
        ingest_hist[c][i] = 0;
        perr_hist[c][i] = 0;
        gb_hist[c][i] = 0;
        gb_edge[c][i] = -1;
        ev_edge[c][i] = -1;
        ev_fe[c][i] = -1;
        ev_rate[c][i] = -1;
        ev_depth[c][i] = -1;
        ev_fs[c][i] = -1;
        ev_fs_en[c][i] = 0;
        ev_fs_pass[c][i] = 0;
        ev_fs_dec[c][i] = 0;
        ev_fs_behind[c][i] = 0;
      end
      eq[c].delete();
      awaiting[c] = 1'b0;
      await_pkt[c] = -1;
      await_clear[c] = -100;
      starve[c] = 0;
      qualify_run[c] = 0;
      isp_owed[c] = 0;
      isp_last[c] = -100;
    end
    bad_beats = 0;
    eg_open = 1'b0;
    eg_ctx = 0;
    in_pkt = 1'b0;
    pkt_ctx = 0;
    pkt_drop = 1'b0;
    pkt_type = 8'h00;
    pkt_n = 0;
    pkt_k = 0;
    pkt_written = 0;
    pkt_binned = 1'b0;
    pkt_id = 0;
    half_data = '0;
    half_user = '0;
    first_mismatch = -1;
    first_perr = -1;
    last_mismatch = -100;
    perr_before = 1'b0;
    mismatch_before = 1'b0;
    clear_due.delete();
    stall_run = 0;
    no_grant_run = 0;
    cur.delete();
    for (int h = 0; h < hypotheses; h++)
      for (int c = 0; c < contexts; c++) begin
        hb[h][c] = 0;
        hrate[h][c] = 0;
        hdepth[h][c] = 0;
        for (int s = 0; s < slots; s++) hhist[h][c][s] = 0;
      end
    for (int i = 0; i < probes; i++) begin
      snap_used[i] = 1'b0;
      probe_used[i] = 1'b0;
      probe_ready[i] = 1'b0;
      probe_seen[i] = 1'b0;
    end
    probes_open = 0;
    snaps_open = 0;
  endtask

  // ------------------------------------------------------------------
  // bucket model
  // ------------------------------------------------------------------

  function automatic int h_dfe(int h);
    return DFE_MIN + h / 8;
  endfunction

  function automatic int h_fso(int h);
    return (h / 4) % 2;
  endfunction

  function automatic int h_j(int h);
    return h % 4;
  endfunction

  function automatic longint clamp_bucket(longint b, longint dp);
    longint cap = dp <<< 16;
    longint floor_value = -(longint'(524288) <<< 16);
    if (b > cap) b = cap;
    if (b < floor_value) b = floor_value;
    return b;
  endfunction

  function automatic bit tick_known(int j, int s);
    if (s < 0) return 1'b0;
    return tick_edge[j][s & (HIST - 1)] == s && tick_rec[j][s & (HIST - 1)];
  endfunction

  function automatic bit ticks_matter();
    for (int c = 0; c < contexts; c++) if (!bucket_zero[c] && still_from[c] < 0) return 1'b1;
    return 1'b0;
  endfunction

  // Ticks are only predicted while some bucket can move. A bucket event calls this from inside the
  // edge's own model step, so the prediction equals the one the step would have made first.
  function automatic void ticks_now();
    if (ticks_edge == edge_count) return;
    ticks_edge = edge_count;
    predict_ticks(edge_count);
  endfunction

  function automatic void bucket_wake(int c);
    if (!bucket_zero[c]) return;
    bucket_zero[c] = 1'b0;
    ticks_now();
  endfunction

  function automatic bit bucket_settled(int c);
    for (int h = 0; h < hypotheses; h++)
      if (hlive[h] && (hrate[h][c] != 0 || clamp_bucket(hb[h][c], hdepth[h][c]) != hb[h][c])) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int decide(longint level, int en, longint pass_l, longint dec_l, int behind);
    if (en == 0) return PASS;
    if (level >= pass_l) begin
      if (behind == 2) return -1;
      return behind ? BUFFERED : PASS;
    end
    if (level >= dec_l) return DECIMATED;
    return SKIPPED;
  endfunction

  // bucket value that hypothesis h gives to a frame start sampled at edge e
  function automatic longint bucket_for_start(int h, int c, int e);
    int dfe = h_dfe(h);
    int j = h_j(h);
    int t = edge_count;
    int target = e + dfe + h_fso(h);
    longint b = hb[h][c];
    longint rt = hrate[h][c];
    longint dp = hdepth[h][c];
    for (int s = slot_done + 1; s < target; s++) begin
      bit tick;
      int e1 = s - dfe;
      int w = -1;
      if (s <= t) tick = tick_known(j, s);
      else if (s - t < 16) tick = tick_pred[j][s - t];
      else tick = 1'b0;
      if (e1 <= t && e1 >= 0 && ev_edge[c][e1 & (HIST - 1)] == e1) begin
        if (ev_rate[c][e1 & (HIST - 1)] >= 0) rt = ev_rate[c][e1 & (HIST - 1)];
        if (ev_depth[c][e1 & (HIST - 1)] >= 0) dp = ev_depth[c][e1 & (HIST - 1)];
        w = ev_fe[c][e1 & (HIST - 1)];
      end
      if (tick || w >= 0) b = clamp_bucket(b + (tick ? rt : 0) - ((w >= 0) ? (longint'(w) <<< 16) : 0), dp);
    end
    return b;
  endfunction

  function automatic int behind_state(int c, int t);
    int occ_hi = ingest_cum[c] + 1 - sent_at(c, t - 6);
    int occ_lo = ingest_at(c, t - 16) - sent_cum[c] - 12;
    int future = (!isp_paused[c] && (isp_owed[c] > 0 || isp_auto[c])) ? 12 : 0;
    int cred_hi = isp_cum[c] + future + 2 - sent_at(c, t - 6);
    int cred_lo = isp_at(c, t - 4) - sent_cum[c] - 12;
    if (occ_lo > low_mark[c] || cred_hi <= 0) return 1;
    if (occ_hi <= low_mark[c] && cred_lo >= 1) return 0;
    return 2;
  endfunction

  // decision of a frame start of context c sampled at edge e, or -1 while the hypotheses disagree
  function automatic int settled_decision(int c, int e);
    int result = -2;
    int behind;
    if (enable[c] == 0) return PASS;
    if (model_lost) return -1;
    behind = behind_state(c, edge_count);
    if (bucket_zero[c]) begin
      for (int h = 0; h < hypotheses; h++)
        if (hlive[h]) return decide(0, enable[c], pass_level[c], dec_level[c], behind);
      return -1;
    end
    for (int h = 0; h < hypotheses; h++) begin
      int d;
      if (!hlive[h]) continue;
      d = decide(bucket_for_start(h, c, e) >>> 16, enable[c], pass_level[c], dec_level[c], behind);
      if (d < 0) return -1;
      if (result == -2) result = d;
      else if (result != d) return -1;
    end
    return (result < 0) ? -1 : result;
  endfunction

  function automatic void predict_ticks(int t);
    for (int j = 0; j < ref_models; j++) begin
      int cnt = ref_count[j];
      int since = ref_since[j];
      int p = core_prev[j];

      // one tick every clk cycle in test mode
      if (scan_mode) begin
        for (int k = 1; k < horizon; k++) tick_pred[j][k] = ref_rst_n;
        continue;
      end

      for (int k = 1; k < horizon; k++) begin
        real edge_time = (real'(t + k) - 0.5) * period;
        real lo = (k == 1) ? real'(t) * period : (real'(t + k) - 1.5) * period;
        int m = int'($ceil((lo - REF_PHASE) / REF_PERIOD));
        real tr = REF_PHASE + REF_PERIOD * m;
        int v;
        while (tr < edge_time) begin
          if (tr > lo && ref_enable && ref_enable_q && ref_rst_n) begin
            if (since >= j) cnt = (cnt + 1) % 256;
            if (since < 15) since++;
          end
          tr += REF_PERIOD;
        end
        v = cnt;
        tick_pred[j][k] = (v != p) && (v == (p + 1) % 256);
        if (v != p) p = v;
      end
    end
  endfunction

  // one slot of every hypothesis, LAG edges behind the ports
  task automatic bucket_slot(int s);
    int alive = 0;
    int slot = s & 31;
    bit live = 1'b0;
    if (s < 0) return;

    // buckets that cannot move in this slot
    for (int c = 0; c < contexts; c++) begin
      slot_skip[c] = bucket_zero[c];
      if (!bucket_zero[c]) begin
        // The settled test is nested because the simulator calls it even when the first operand of
        // && is false, which cost every long run a full pass over the hypotheses in each cycle.
        if (rate[c] != 0 || last_event[c] >= s - DFE_MIN - DFE_COUNT) still_from[c] = -1;
        else if (still_from[c] < 0) begin
          if (bucket_settled(c)) still_from[c] = s;
        end
        slot_skip[c] = still_from[c] >= 0 && s - still_from[c] >= slots;
      end
      if (!slot_skip[c]) live = 1'b1;
    end

    for (int h = 0; h < hypotheses && live; h++) begin
      int dfe;
      int j;
      bit tick;
      int e1;
      int e2;
      int i1;
      int i2;
      if (!hlive[h]) continue;
      dfe = h_dfe(h);
      j = h_j(h);
      tick = tick_known(j, s);

      // The long runs spend most of their time here, so the ring indices are taken once per hypothesis.
      e1 = s - dfe;
      e2 = e1 - h_fso(h);
      i1 = (e1 >= 0) ? e1 & (HIST - 1) : 0;
      i2 = (e2 >= 0) ? e2 & (HIST - 1) : 0;
      for (int c = 0; c < contexts; c++) begin
        int w = -1;
        if (slot_skip[c]) continue;
        if (e2 >= 0 && ev_edge[c][i2] == e2 && ev_fs[c][i2] >= 0) begin
          int d = decide(hb[h][c] >>> 16, ev_fs_en[c][i2], ev_fs_pass[c][i2], ev_fs_dec[c][i2], ev_fs_behind[c][i2]);
          if (d >= 0 && d != ev_fs[c][i2]) hlive[h] = 1'b0;
        end
        if (e1 >= 0 && ev_edge[c][i1] == e1) begin
          if (ev_rate[c][i1] >= 0) hrate[h][c] = ev_rate[c][i1];
          if (ev_depth[c][i1] >= 0) hdepth[h][c] = ev_depth[c][i1];
          w = ev_fe[c][i1];
        end
        if (tick || w >= 0)
          hb[h][c] = clamp_bucket(hb[h][c] + (tick ? hrate[h][c] : 0) - ((w >= 0) ? (longint'(w) <<< 16) : 0), hdepth[h][c]);
        hhist[h][c][slot] = hb[h][c];
      end
      if (hlive[h]) alive++;
    end
    slot_done = s;
    for (int i = 0; i < probes && probes_open > 0; i++) begin
      if (!probe_used[i] || probe_ready[i] || s < probe_edge[i] + DFE_MIN + DFE_COUNT - 1 + 3) continue;
      for (int h = 0; h < hypotheses; h++) begin
        probe_lo[i][h] = 64'sh7fffffffffffffff;
        probe_hi[i][h] = -64'sh7fffffffffffffff;
        for (int u = probe_edge[i] + h_dfe(h) - probe_early[i]; u <= probe_edge[i] + h_dfe(h) + 3; u++) begin
          longint b;
          if (u < 0 || u < s - 31) continue;
          b = hhist[h][probe_ctx[i]][u & 31] >>> 16;
          if (b < probe_lo[i][h]) probe_lo[i][h] = b;
          if (b > probe_hi[i][h]) probe_hi[i][h] = b;
        end
      end
      probe_ready[i] = 1'b1;
    end
    if (live && alive == 0 && !model_lost) begin
      model_lost = 1'b1;
      fail("no timing of ticks against frame events explains the frame decisions seen so far");
    end
  endtask

  task automatic check_bucket_answers();
    for (int i = 0; i < probes && probes_open > 0; i++) begin
      int ok_count = 0;
      longint lo = 64'sh7fffffffffffffff;
      longint hi = -64'sh7fffffffffffffff;
      if (!probe_used[i] || !probe_ready[i] || !probe_seen[i]) continue;
      for (int h = 0; h < hypotheses; h++) begin
        if (!hlive[h]) continue;
        if (probe_lo[i][h] < lo) lo = probe_lo[i][h];
        if (probe_hi[i][h] > hi) hi = probe_hi[i][h];
        if (longint'(probe_value[i]) >= probe_lo[i][h] && longint'(probe_value[i]) <= probe_hi[i][h]) ok_count++;
      end
      if (ok_count == 0) begin
        if (!model_lost)
          fail($sformatf("BUCKET of context %0d read at edge %0d is %0d, model gives %0d..%0d (rate %0d)",
                         probe_ctx[i], probe_edge[i], probe_value[i], lo, hi, rate[probe_ctx[i]]));
      end else begin
        for (int h = 0; h < hypotheses; h++)
          if (hlive[h] && !(longint'(probe_value[i]) >= probe_lo[i][h] && longint'(probe_value[i]) <= probe_hi[i][h]))
            hlive[h] = 1'b0;
      end
      probe_used[i] = 1'b0;
      probes_open--;
    end
  endtask

  // ------------------------------------------------------------------
  // ingress model
  // ------------------------------------------------------------------

  function automatic void mark_done(int p, int e);
    done_pkt[p % PKT_SLOTS] = p;
    done_at[p % PKT_SLOTS] = e;
  endfunction

  function automatic int done_edge(int p);
    return (done_pkt[p % PKT_SLOTS] == p) ? done_at[p % PKT_SLOTS] : 1 << 30;
  endfunction

  function automatic void push_word(int c, logic [255:0] d, logic [31:0] u, bit last, bit head, int e, int tag, bit mark);
    word_t w;
    w.data = d;
    w.user = u;
    w.last = last;
    w.either = 1'b0;
    w.head = head;
    w.close = 1'b0;
    w.ingest = e;
    w.tag = tag;
    w.mark = mark;
    w.pkt = pkt_id;
    w.snap = -1;
    w.snap_edge = e;
    eq[c].push_back(w);
    if (last) mark_done(pkt_id, e);
  endfunction

  // a word written into the ring of context c, counted for the frame's debit when it belongs to a line
  function automatic void ring_word(int c, bit line_word);
    ring_index[c] = (ring_index[c] + 1) % RING;
    ingest_cum[c]++;
    if (line_word && frame_words[c] < FRAME_COUNT_MAX) frame_words[c]++;
  endfunction

  // Word i of context c goes to bank (i + c) mod 4 (FRC interface, Rings).
  function automatic int next_bank(int c);
    return (ring_index[c] + c) % 4;
  endfunction

  function automatic void drop_charged(bit charged, int c, int e);
    if (charged) begin
      dropped[c]++;
      give_back(c, e);
    end else begin
      bad_beats++;
    end
  endfunction

  // PARITY_ERRORS and BAD_BEATS hold at their top until a core reset.
  function automatic int saturated(int count);
    return (count > 'hffff) ? 'hffff : count;
  endfunction

  function automatic int register_value(int c, int addr);
    case (addr)
      A_CONTROL: return enable[c];
      A_RATE: return int'(rate[c]);
      A_DEPTH: return int'(depth[c]);
      A_PASS: return int'(pass_level[c]);
      A_DEC: return int'(dec_level[c]);
      A_HWM: return hwm[c];
      A_LOW: return low_mark[c];
      A_MAXPKT: return max_packet[c];
      A_DECISION: return decision[c];
      A_FPASS: return frames[c][PASS] & 16'hffff;
      A_FBUF: return frames[c][BUFFERED] & 16'hffff;
      A_FDEC: return frames[c][DECIMATED] & 16'hffff;
      A_FSKIP: return frames[c][SKIPPED] & 16'hffff;
      A_DROPPED: return dropped[c] & 16'hffff;
      A_MERGED: return merged[c] & 16'hffff;
      A_BAD: return saturated(bad_beats);
      default: return 0;
    endcase
  endfunction

  function automatic bit is_snapshot(int addr);
    return addr == A_BUCKET || addr == A_OCC || addr == A_ISPC || addr == A_PERR;
  endfunction

  task automatic config_write(int c, int addr, logic [31:0] v, int e);
    longint value = longint'(v);
    write_edge_at[e & 7] = e;
    write_addr_at[e & 7] = addr;
    case (addr)
      A_CONTROL: enable[c] = v[0];
      A_RATE: begin
        rate[c] = value & 64'hffffff;
        if (rate[c] != 0) bucket_wake(c);
        ev_touch(c, e);
        ev_rate[c][e & (HIST - 1)] = rate[c];
      end
      A_DEPTH: begin
        depth[c] = value & 64'h7ffff;
        if (depth[c] != 0) bucket_wake(c);
        ev_touch(c, e);
        ev_depth[c][e & (HIST - 1)] = depth[c];
      end
      A_PASS: pass_level[c] = value & 64'h7ffff;
      A_DEC: dec_level[c] = value & 64'h7ffff;
      // We clamp the whole 32-bit value, not its low nine bits.
      A_HWM: begin
        hwm_prev[c] = hwm_min(c);
        hwm_edge[c] = e;
        if (value < max_packet[c]) hwm[c] = max_packet[c];
        else if (value > RING) hwm[c] = RING;
        else hwm[c] = int'(value);
      end
      A_LOW: low_mark[c] = (value > RING) ? RING : int'(value);
      A_PERR: begin
        clear_due.push_back(e + CLEAR_DELAY);
        clear_write_edge = e;
      end
      A_MAXPKT: begin
        mp_prev[c] = mp_min(c);
        mp_edge[c] = e;
        if (value < 1) max_packet[c] = 1;
        else if (value > RING) max_packet[c] = RING;
        else max_packet[c] = int'(value);
        if (max_packet[c] > hwm[c]) begin
          hwm_prev[c] = hwm_min(c);
          hwm_edge[c] = e;
          hwm[c] = max_packet[c];
        end
      end
      default: ;
    endcase
  endtask

  // one egress word for the binned half of an input beat: 8 output pixels
  function automatic void bin_half(logic [255:0] d, logic [31:0] u, output logic [127:0] hd, output logic [15:0] hu);
    logic [31:0] chk = parity_of(d) ^ u;
    for (int p = 0; p < 8; p++) begin
      int a = 4 * (p / 2) + (p % 2);
      int b = a + 2;
      logic [16:0] sum = {1'b0, d[16*a +: 16]} + {1'b0, d[16*b +: 16]};
      logic carried = chk[2*a] ^ chk[2*a+1] ^ chk[2*b] ^ chk[2*b+1];
      hd[16*p +: 16] = sum[16:1];
      hu[2*p] = (^sum[8:1]) ^ carried;
      hu[2*p+1] = (^sum[16:9]) ^ carried;
    end
  endfunction

  task automatic early_end(int c, bit tlast_written, int e);
    if (tlast_written) begin
      word_t w = eq[c][eq[c].size() - 1];
      w.last = 1'b1;
      eq[c][eq[c].size() - 1] = w;
    end else if (eq[c].size() > 0 && eq[c][eq[c].size() - 1].pkt == pkt_id) begin
      word_t w = eq[c][eq[c].size() - 1];
      w.either = 1'b1;
      eq[c][eq[c].size() - 1] = w;
    end else begin
      word_t w;
      closes_expected++;
      push_word(c, '0, 32'hffff_ffff, 1'b1, 1'b0, e, 0, 1'b0);
      w = eq[c][eq[c].size() - 1];
      w.close = 1'b1;
      eq[c][eq[c].size() - 1] = w;
    end
    awaiting[c] = 1'b1;
    await_pkt[c] = pkt_id;
    mark_done(pkt_id, e);
  endtask

  function automatic void note_refused(int c, int e, int why);
    refused_edge_at[e & 7] = e;
    refused_why_at[e & 7] = why;
    refused_ctx_at[e & 7] = c;
    refused_last = e;
  endfunction

  function automatic string refused_text(int why, int c);
    case (why)
      R_DEST: return $sformatf("tdest %0d, not below N", c);
      R_CREDIT: return $sformatf("context %0d holds no ingress credit", c);
      R_CHECK: return "a failed byte check";
      R_EARLY: return $sformatf("context %0d awaits its early end on the egress", c);
      default: return $sformatf("a beat inside a packet of context %0d, not a header", c);
    endcase
  endfunction

  function automatic bit shaped_as_clear(logic [255:0] d);
    return d[7:0] == T_WR && d[15:8] == 8'(A_PERR);
  endfunction

  task automatic ingest_beat(int e, logic [255:0] d, logic [31:0] u, int dest, bit last, int tag, bit mark);
    bit charged;
    int c;
    in_count_total++;
    if (tag > 0 && tag < 8) begin
      if (in_tag_first[tag] < 0) in_tag_first[tag] = e;
      in_tag_last[tag] = e;
    end

    // header
    if (!in_pkt) begin
      logic [7:0] typ = d[7:0];
      bit bad;
      c = dest;
      charged = (c < N) && held[c] > 0;
      if (charged) held[c]--;
      next_pkt++;
      pkt_id = next_pkt;
      pkt_ctx = c;
      pkt_type = typ;
      pkt_k = 0;
      pkt_written = 0;
      pkt_n = 0;
      pkt_binned = 1'b0;
      in_pkt = !last;
      if (c < N && !awaiting[c] && e - await_clear[c] <= 4)
        fail($sformatf("bench: header of context %0d too close to the end of its early-ended packet", c));
      bad = (c >= N) || !charged || (parity_of(d) != u) || typ == 8'h00 || typ >= T_ST ||
            (typ == T_LINE && d[47:32] > MAX_COUNT);
      if (c < N) bad = bad || awaiting[c];
      if (bad && shaped_as_clear(d)) begin
        if (c >= N) note_refused(c, e, R_DEST);
        else if (!charged) note_refused(c, e, R_CREDIT);
        else if (parity_of(d) != u) note_refused(c, e, R_CHECK);
        else note_refused(c, e, R_EARLY);
      end
      if (bad) begin
        pkt_drop = 1'b1;
        drop_charged(charged, c, e);
        return;
      end
      pkt_drop = 1'b0;
      case (typ)
        T_WR: begin
          config_write(c, int'(d[15:8]), d[63:32], e);
          give_back(c, e);
        end
        T_RD: begin
          logic [255:0] sd = '0;
          int addr = int'(d[15:8]);
          sd[7:0] = T_ST;
          sd[15:8] = d[15:8];
          sd[63:32] = register_value(c, addr);
          push_word(c, sd, parity_of(sd), 1'b1, 1'b1, e, tag, 1'b0);
          if (is_snapshot(addr)) begin
            word_t w = eq[c][eq[c].size() - 1];
            w.snap = addr;
            if (addr == A_BUCKET) begin
              w.snap_edge = -1;
              for (int i = 0; i < probes; i++)
                if (!probe_used[i]) begin
                  probe_used[i] = 1'b1;
                  probes_open++;
                  probe_ready[i] = 1'b0;
                  probe_seen[i] = 1'b0;
                  probe_ctx[i] = c;
                  probe_edge[i] = e;
                  // With a tick in every cycle, the cycle in which a RATE write first adds shows in
                  // the answer, so the window reaches two cycles further back in test mode.
                  probe_early[i] = scan_mode ? 4 : 2;
                  w.snap_edge = i;
                  break;
                end
              if (w.snap_edge < 0) fail("bench: too many BUCKET reads in flight");
            end else begin
              w.snap_edge = -1;
              for (int i = 0; i < probes; i++)
                if (!snap_used[i]) begin
                  snap_used[i] = 1'b1;
                  snaps_open++;
                  snap_ready[i] = 1'b0;
                  snap_seen[i] = 1'b0;
                  snap_ctx[i] = c;
                  snap_addr[i] = addr;
                  snap_edge[i] = e;
                  w.snap_edge = i;
                  break;
                end
              if (w.snap_edge < 0) fail("bench: too many snapshot reads in flight");
            end
            eq[c][eq[c].size() - 1] = w;
          end
          ring_word(c, 1'b0);
        end
        T_FS: begin
          int dc = settled_decision(c, e);
          logic [255:0] md = d;
          if (dc < 0) begin
            fail($sformatf("bench: frame start of context %0d sent before its decision settled", c));
            dc = PASS;
          end
          if (enable[c] != 0) begin
            ev_touch(c, e);
            ev_fs[c][e & (HIST - 1)] = dc;
            ev_fs_en[c][e & (HIST - 1)] = enable[c];
            ev_fs_pass[c][e & (HIST - 1)] = pass_level[c];
            ev_fs_dec[c][e & (HIST - 1)] = dec_level[c];
            ev_fs_behind[c][e & (HIST - 1)] = behind_state(c, e);
          end
          if (trace_from >= 0 && enable[c] != 0) begin
            int alive = 0;
            for (int h = 0; h < hypotheses; h++) alive += hlive[h];
            $display("frame start of context %0d at edge %0d: decision %0d, %0d timing hypotheses left", c, e, dc, alive);
          end
          decision[c] = dc;
          frames[c][dc]++;
          frame_words[c] = 0;
          md[15:8] = 8'(dc);
          push_word(c, md, parity_of(md), 1'b1, 1'b1, e, tag, 1'b0);
          ring_word(c, 1'b0);
        end
        T_FE: begin
          logic [255:0] md = d;
          md[15:8] = 8'(decision[c]);
          push_word(c, md, parity_of(md), 1'b1, 1'b1, e, tag, 1'b0);
          ring_word(c, 1'b0);
          ev_touch(c, e);
          ev_fe[c][e & (HIST - 1)] = frame_words[c];
          if (frame_words[c] > 0) bucket_wake(c);
        end
        T_LINE: begin
          logic [255:0] hd = d;
          pkt_n = int'(d[47:32]);
          if (decision[c] == SKIPPED) begin
            pkt_drop = 1'b1;
            drop_charged(charged, c, e);
            return;
          end
          pkt_binned = decision[c] == DECIMATED;
          hd[15:8] = pkt_binned ? 8'h01 : 8'h00;
          if (pkt_binned) hd[47:32] = 16'((pkt_n + 1) / 2);
          push_word(c, hd, parity_of(hd), pkt_n == 0, 1'b1, e, tag, 1'b0);
          ring_word(c, 1'b1);
          if (last && pkt_n > 0) early_end(c, 1'b1, e);
        end
        default: ;
      endcase
      return;
    end

    // beat inside a packet
    c = pkt_ctx;
    charged = (c < N) && held[c] > 0;
    if (charged) held[c]--;
    pkt_k++;
    if (shaped_as_clear(d)) note_refused(c, e, R_INSIDE);
    if (pkt_drop || pkt_type != T_LINE || pkt_k > pkt_n || dest != c || !charged) begin
      bit half_held = !pkt_drop && pkt_type == T_LINE && pkt_binned && pkt_written % 2 == 1;

      // dropped tlast beat with half a pair held (FRC interface, Ingress checks)
      if (last && half_held && charged) begin
        dropped[c]++;
        push_word(c, {128'd0, half_data}, {16'd0, half_user}, 1'b1, 1'b0, e, tag, 1'b0);
        ring_word(c, 1'b1);
        in_pkt = 1'b0;
        early_end(c, 1'b1, e);
        return;
      end

      drop_charged(charged, c, e);
      if (last) begin
        in_pkt = 1'b0;
        if (half_held) merged[c]++;
        if (!pkt_drop && pkt_type == T_LINE && pkt_written < pkt_n) early_end(c, 1'b0, e);
      end
      return;
    end
    if (!pkt_binned) begin
      pkt_written++;
      push_word(c, d, u, pkt_written == pkt_n, 1'b0, e, tag, mark);
      ring_word(c, 1'b1);
    end else begin
      logic [127:0] hd;
      logic [15:0] hu;
      bin_half(d, u, hd, hu);
      pkt_written++;

      // A held half has given its credit back, so the beat that completes or ends the pair pays
      // for the word (FRC interface, Ingress checks).
      if (pkt_written % 2 == 0) begin
        merged[c]++;
        push_word(c, {hd, half_data}, {hu, half_user}, pkt_written == pkt_n, 1'b0, e, tag, mark);
        ring_word(c, 1'b1);
      end else if (pkt_written == pkt_n || last) begin
        push_word(c, {128'd0, hd}, {16'd0, hu}, pkt_written == pkt_n, 1'b0, e, tag, mark);
        ring_word(c, 1'b1);
      end else begin
        half_data = hd;
        half_user = hu;
        give_back(c, e);
      end
    end
    if (last) begin
      in_pkt = 1'b0;
      if (pkt_written < pkt_n) early_end(c, 1'b1, e);
    end
  endtask

  // ------------------------------------------------------------------
  // egress checks
  // ------------------------------------------------------------------

  // Egress-side registers are snapshots taken within a few cycles of the read, and a word or a
  // credit may leave the count a few cycles before or after the beat shows at the ports, so the
  // answer is checked against the range over that window once the window has passed.
  localparam int SNAP_EARLY = 4;
  localparam int SNAP_LATE = 16;
  localparam int SNAP_SKEW = 8;

  // ISP_CREDITS subtracts reads issued, and up to two read-ahead words past a short packet are never sent (0x12, Egress)
  localparam int READ_AHEAD = 2;

  function automatic void snapshot_range(int c, int addr, int e, output int lo, output int hi);
    lo = 1 << 30;
    hi = -(1 << 30);
    for (int u = e - SNAP_EARLY; u <= e + SNAP_LATE; u++) begin
      int a;
      int b;
      case (addr)
        A_OCC: begin
          a = ingest_at(c, u - 16) - sent_at(c, u + SNAP_SKEW);
          b = ingest_at(c, u) - sent_at(c, u - SNAP_SKEW);
        end
        A_ISPC: begin
          a = isp_at(c, u - 4) - sent_at(c, u + SNAP_SKEW) - READ_AHEAD;
          b = isp_at(c, u) - sent_at(c, u - SNAP_SKEW);
        end
        default: begin
          a = saturated(perr_at(c, u - SNAP_SKEW));
          b = saturated(perr_at(c, u + SNAP_SKEW));
        end
      endcase
      if (a < 0) a = 0;
      if (a < lo) lo = a;
      if (b > hi) hi = b;
    end
  endfunction

  task automatic check_snapshots(int t);
    for (int i = 0; i < probes && snaps_open > 0; i++) begin
      bit ok;
      if (!snap_used[i]) continue;
      if (!snap_ready[i] && t >= snap_edge[i] + SNAP_LATE + SNAP_SKEW + 2) begin
        snapshot_range(snap_ctx[i], snap_addr[i], snap_edge[i], snap_lo[i], snap_hi[i]);
        snap_ready[i] = 1'b1;
      end
      if (!snap_ready[i] || !snap_seen[i]) continue;
      ok = snap_value[i] >= snap_lo[i] && snap_value[i] <= snap_hi[i];
      if (!ok)
        fail($sformatf("status of context %0d address %02h read at edge %0d: %0d, expected %0d..%0d",
                       snap_ctx[i], snap_addr[i], snap_edge[i], snap_value[i], snap_lo[i], snap_hi[i]));
      snap_used[i] = 1'b0;
      snaps_open--;
    end
  endtask

  // A packet still arriving starts only when no complete one waits (Egress).
  task automatic check_preference(int t, int c, int p);
    if (done_edge(p) <= t - START_LEAD) return;
    for (int d = 0; d < contexts; d++) begin
      int q;
      int have;
      if (d == c || eq[d].size() == 0 || !eq[d][0].head) continue;
      q = eq[d][0].pkt;
      have = isp_at(d, t - RIVAL_WAIT) - sent_cum[d];
      if (done_edge(q) > t - RIVAL_WAIT || sent_at(d, t - RIVAL_WAIT) != sent_cum[d] || have < mp_max(d)) continue;
      fail($sformatf("egress started context %0d while its packet was still arriving, but context %0d had a complete packet since edge %0d and %0d credits",
                     c, d, done_edge(q), have));
      return;
    end
  endtask

  task automatic check_egress(int t);
    int c;
    word_t w;
    bit mismatch;
    int have;
    if (!m_valid) return;
    c = int'(m_dest);
    eg_count_total++;
    if (t < accept_edge) begin
      fail($sformatf("m_axis_tvalid high after edge %0d, before the accept edge %0d", t, accept_edge));
      return;
    end
    if (c >= N) begin
      fail($sformatf("egress beat with m_axis_tdest %0d", c));
      return;
    end
    if (eg_open && c != eg_ctx) begin
      fail($sformatf("egress switched from context %0d to %0d inside a packet", eg_ctx, c));
      eg_open = 1'b0;
    end
    if (eq[c].size() == 0) begin
      fail($sformatf("egress beat of context %0d with nothing to send (data %h, tlast %0d)", c, m_data[63:0], m_last));
      return;
    end
    w = eq[c].pop_front();
    if (!eg_open && !w.head) fail($sformatf("egress packet of context %0d does not start at a header", c));
    if (eg_open && w.head) fail($sformatf("egress context %0d header sent inside an open packet", c));
    if (!eg_open) begin
      have = isp_at(c, t - 2) - sent_cum[c];
      if (have < mp_min(c))
        fail($sformatf("egress started a packet of context %0d holding %0d credits, MAX_PACKET %0d", c, have, mp_min(c)));
      if (w.head) check_preference(t, c, w.pkt);
      starts++;
      start_ctx = c;
      start_pkt = w.pkt;
      start_ingest = w.ingest;
    end
    have = isp_at(c, t - 1) - sent_cum[c];
    if (have < 1) fail($sformatf("egress beat of context %0d without an egress credit", c));

    // data
    if (w.snap >= 0) begin
      int v = int'(m_data[63:32]);
      logic [255:0] masked = m_data;
      masked[63:32] = w.data[63:32];
      if (masked !== w.data || m_user !== parity_of(m_data))
        fail($sformatf("status of context %0d address %02h: header %h, expected %h", c, w.data[15:8], m_data[63:0], w.data[63:0]));
      else if (w.snap == A_BUCKET) begin
        if (w.snap_edge >= 0) begin
          probe_value[w.snap_edge] = v;
          probe_seen[w.snap_edge] = 1'b1;
          answer_ctx.push_back(c);
          answer_edge.push_back(probe_edge[w.snap_edge]);
          answer_value.push_back(v);
        end
      end else if (w.snap_edge >= 0) begin
        snap_value[w.snap_edge] = v;
        snap_seen[w.snap_edge] = 1'b1;
        if (w.snap == A_PERR) perr_answers.push_back(v);
      end
    end else if (w.head && w.data[7:0] == T_ST && {m_data[255:64], m_data[31:0]} === {w.data[255:64], w.data[31:0]} &&
                 m_data[63:32] !== w.data[63:32]) begin
      fail($sformatf("status of context %0d address %02h (read at ingress edge %0d): %0d, expected %0d",
                     c, w.data[15:8], w.ingest, m_data[63:32], w.data[63:32]));
    end else if (m_data !== w.data || m_user !== w.user) begin
      fail($sformatf("egress word of context %0d differs (ingress edge %0d, header %0d): data %h user %h, expected %h user %h",
                     c, w.ingest, w.head, m_data, m_user, w.data, w.user));
    end

    // last
    if (w.either) begin
      if (!m_last) begin
        word_t close_word = w;
        close_word.data = '0;
        close_word.user = 32'hffff_ffff;
        close_word.last = 1'b1;
        close_word.either = 1'b0;
        close_word.head = 1'b0;
        close_word.mark = 1'b0;
        close_word.snap = -1;
        close_word.close = 1'b1;
        eq[c].push_front(close_word);
      end
    end else if (m_last !== w.last) begin
      fail($sformatf("egress tlast of context %0d is %0d, expected %0d (ingress edge %0d)", c, m_last, w.last, w.ingest));
    end
    eg_open = !(w.either ? m_last : w.last);
    eg_ctx = c;
    if (!eg_open && awaiting[c] && w.pkt == await_pkt[c]) begin
      awaiting[c] = 1'b0;
      await_clear[c] = t;
    end

    // counts: the closing beat of an early end never held a place in the ring
    if (w.close) ingest_cum[c]++;
    sent_cum[c]++;
    mismatch = (parity_of(m_data) ^ m_user) != 0;
    if (mismatch) begin
      perr_cum[c]++;
      last_mismatch = t;
      if (first_mismatch < 0) first_mismatch = t;
    end
    if (w.tag > 0 && w.tag < 8) begin
      if (eg_tag_first[w.tag] < 0) eg_tag_first[w.tag] = t;
      eg_tag_last[w.tag] = t;
    end
    if (w.mark) cut_latency.push_back(t - w.ingest);
    if (isp_auto[c]) isp_owed[c]++;
  endtask

  task automatic check_grant(int t);
    int c;
    int used_lo;
    if (!s_credit_valid) return;
    c = int'(s_credit_dest);
    if (t < accept_edge) begin
      fail($sformatf("ingress credit after edge %0d, before the accept edge %0d", t, accept_edge));
      return;
    end
    if (c >= N) begin
      fail($sformatf("ingress credit for context %0d", c));
      return;
    end
    if (first_grant < 0) first_grant = t - rel_edge + 1;
    used_lo = held[c] + ingest_cum[c] - sent_cum[c];
    if (used_lo + 1 > hwm_max(c))
      fail($sformatf("ingress credit for context %0d beyond its watermark: used %0d, HIGH_WATERMARK %0d", c, used_lo, hwm_max(c)));
    held[c]++;
  endtask

  task automatic check_liveness(int t);
    bit sendable = 1'b0;
    int ready_ctx = -1;
    bit granted = s_credit_valid;
    bit any_sure = 1'b0;

    // egress
    if (eg_open) begin
      if (eq[eg_ctx].size() > 0 && eq[eg_ctx][0].ingest <= t - VISIBLE && isp_at(eg_ctx, t - 3) - sent_cum[eg_ctx] >= 1)
        sendable = 1'b1;
    end else begin
      for (int c = 0; c < contexts; c++) begin
        bit ready = eq[c].size() > 0 && eq[c][0].head && eq[c][0].ingest <= t - VISIBLE &&
                    isp_at(c, t - 3) - sent_cum[c] >= mp_max(c);
        if (ready && !(m_valid && int'(m_dest) == c)) starve[c]++;
        else starve[c] = 0;

        // report the context that has waited longest
        if (ready) begin
          sendable = 1'b1;
          if (ready_ctx < 0 || starve[c] > starve[ready_ctx]) ready_ctx = c;
        end
        if (starve[c] > 1500) begin
          fail($sformatf("egress context %0d ready for 1500 cycles and never served", c));
          starve[c] = 0;
        end
      end
    end
    if (sendable && !m_valid) stall_run++;
    else stall_run = 0;
    if (stall_run > longest_idle) longest_idle = stall_run;
    if (stall_run > phase_idle) phase_idle = stall_run;
    if (stall_run == STALL_LIMIT + 1) long_idle_runs++;
    if (stall_run > stall_limit) begin
      if (!eg_open) eg_ctx = ready_ctx;
      fail($sformatf("egress idle for %0d cycles with a packet ready (open %0d, context %0d, header from edge %0d, %0d credits, MAX_PACKET %0d)",
                     stall_run, eg_open, eg_ctx, eq[eg_ctx][0].ingest, isp_cum[eg_ctx] - sent_cum[eg_ctx], max_packet[eg_ctx]));
      stall_run = 0;
    end

    // ingress credits
    if (t < live_edge) return;
    for (int c = 0; c < contexts; c++) begin
      int used_hi = held[c] + ingest_cum[c] - sent_at(c, t - 2) + recent_giveback(c, t);
      if (used_hi < hwm_min(c) && edge_count - hwm_edge[c] >= CONFIG_SETTLE) begin
        qualify_run[c]++;
        any_sure = 1'b1;
      end else qualify_run[c] = 0;
      if (granted && int'(s_credit_dest) == c) qualify_run[c] = 0;
      if (qualify_run[c] > 3 * N + GRANT_SLACK) begin
        fail($sformatf("context %0d below its watermark for %0d cycles without an ingress credit", c, qualify_run[c]));
        qualify_run[c] = 0;
      end
    end
    if (any_sure && !granted) no_grant_run++;
    else no_grant_run = 0;
    if (no_grant_run > GRANT_SLACK) begin
      fail("no ingress credit granted while a context is below its watermark");
      no_grant_run = 0;
    end
  endtask

  task automatic check_parity_flag(int t);
    bit clear_edge;
    bit met;
    int w = t - CLEAR_DELAY;

    // clear edges (FRC interface, Clearing the parity alarm)
    while (clear_due.size() > 0 && clear_due[0] < t) void'(clear_due.pop_front());
    clear_edge = clear_due.size() > 0 && clear_due[0] == t;
    if (clear_edge) void'(clear_due.pop_front());
    met = clear_edge && mismatch_before;
    if (clear_edge && perr_before) begin
      if (met) begin
        clears_met++;
        if (!parity_error) begin
          fail($sformatf("parity_error cleared at edge %0d by the write at edge %0d, but a mismatching egress beat left after edge %0d",
                         t, t - CLEAR_DELAY, t - 1));
          first_perr = -1;
          first_mismatch = t - 1;
        end
      end else if (parity_error) begin
        fail($sformatf("parity_error still high after edge %0d, the clear edge of the write to PARITY_ERRORS at edge %0d",
                       t, t - CLEAR_DELAY));
      end else begin
        first_perr = -1;
        first_mismatch = (last_mismatch == t) ? t : -1;
      end
    end
    perr_before = parity_error;
    mismatch_before = last_mismatch == t;

    if (parity_error && first_perr < 0) first_perr = t;
    if (first_perr >= 0 && !parity_error) begin
      int r = (w >= 0 && refused_edge_at[w & 7] == w) ? w : -1;
      for (int e = t - 1; e >= t - 6 && r < 0; e--) if (e >= 0 && refused_edge_at[e & 7] == e) r = e;
      if (r >= 0)
        fail($sformatf("parity_error fell after edge %0d, %0d edges after a beat shaped as a write to PARITY_ERRORS that the ingress does not accept (edge %0d, %s)",
                       t, t - r, r, refused_text(refused_why_at[r & 7], refused_ctx_at[r & 7])));
      else if (w >= 0 && write_edge_at[w & 7] == w)
        fail($sformatf("parity_error fell without a core reset or a clear edge of a write to PARITY_ERRORS (the config write at edge %0d was to %02h)",
                       w, write_addr_at[w & 7]));
      else
        fail($sformatf("parity_error fell without a core reset or a clear edge of a write to PARITY_ERRORS (no config write at edge %0d)", w));
      first_perr = -1;
      first_mismatch = (last_mismatch == t) ? t : -1;
    end
    if (first_perr >= 0 && t >= first_perr + 2 && (first_mismatch < 0 || first_mismatch > first_perr + 2)) begin
      fail($sformatf("parity_error rose after edge %0d with no mismatching egress beat", first_perr));
      first_mismatch = first_perr;
    end
    if (first_mismatch >= 0 && t >= first_mismatch + 3 && !parity_error && first_perr < 0) begin
      fail($sformatf("parity_error not set after the mismatching egress beat at edge %0d", first_mismatch));
      first_perr = t;
    end
  endtask

  // ------------------------------------------------------------------
  // one clock edge
  // ------------------------------------------------------------------

  // The tick prediction and every delay assume that clk falls at whole multiples of period.
  task automatic check_clock_grid();
    real expected = real'(edge_count) * period;
    if ($realtime > expected + GRID_TOLERANCE || $realtime < expected - GRID_TOLERANCE)
      fail($sformatf("bench: clk fell at %0.4f ns, but %0d periods of %0.4f ns end at %0.4f ns",
                     $realtime, edge_count, period, expected));
  endtask

  task automatic process_edge();
    int t = edge_count;
    bit accepting = !in_reset && t >= accept_edge;

    // time base as counted by the core
    for (int j = 0; j < ref_models; j++) begin
      int v = gray_sample[j];
      bit tick = 1'b0;
      if (!accepting) core_prev[j] = v;
      else begin
        tick = (v != core_prev[j]) && (v == (core_prev[j] + 1) % 256);
        core_prev[j] = v;
      end
      tick_rec[j][t & (HIST - 1)] = tick;
      tick_edge[j][t & (HIST - 1)] = t;
    end

    if (ticks_matter()) ticks_now();

    // inputs sampled at this edge
    if (accepting) begin
      if (m_credit_valid && int'(m_credit_dest) < N) isp_cum[m_credit_dest]++;
      if (s_valid) ingest_beat(t, s_data, s_user, int'(s_dest), s_last, drv_tag, drv_mark);
    end

    if (trace_from >= 0 && t >= trace_from && t <= trace_from + trace_length)
      $display("trace %0d: in v%0d d%0d l%0d t%02h | out v%0d d%0d l%0d t%02h | credit v%0d d%0d | isp v%0d d%0d | rst %0d",
               t, s_valid, s_dest, s_last, s_data[7:0], m_valid, m_dest, m_last, m_data[7:0],
               s_credit_valid, s_credit_dest, m_credit_valid, m_credit_dest, rst_n);

    // outputs after this edge
    if (judge) begin
      if (in_reset || t < accept_edge) begin
        if (m_valid !== 1'b0) fail("m_axis_tvalid not low in reset");
        if (s_credit_valid !== 1'b0) fail("s_axis_credit_valid not low in reset");
        if (parity_error !== 1'b0) fail("parity_error not low in reset");
      end else begin
        check_grant(t);
        check_egress(t);
        check_parity_flag(t);
        check_liveness(t);
      end
    end

    // histories
    for (int c = 0; c < contexts; c++) begin
      isp_hist[c][t & (HIST - 1)] = isp_cum[c];
      sent_hist[c][t & (HIST - 1)] = sent_cum[c];
      ingest_hist[c][t & (HIST - 1)] = ingest_cum[c];
      perr_hist[c][t & (HIST - 1)] = perr_cum[c];
    end
    in_count_at.push_back(in_count_total);
    eg_count_at.push_back(eg_count_total);

    // bucket model
    bucket_slot(t - LAG);
    check_bucket_answers();
    check_snapshots(t);
  endtask

  // ------------------------------------------------------------------
  // drivers
  // ------------------------------------------------------------------

  function automatic bit is_fs(beat_t b);
    return b.data[7:0] == T_FS && b.dest < contexts;
  endfunction

  function automatic bit sendable(beat_t b);
    int c = int'(b.dest);
    int e = edge_count + 1;
    if (b.mode == M_FORCE) return 1'b1;
    if (c >= N) return 1'b1;
    if (b.mode == M_AWAIT) return awaiting[c];
    if (held[c] < b.need) return 1'b0;
    if (awaiting[c] || e - await_clear[c] <= 6) return 1'b0;
    if (is_fs(b) && enable[c] != 0) begin
      if (edge_count < fs_block_until) return 1'b0;
      if (settled_decision(c, e) < 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic take_packet(int where);
    if (where < 0) begin
      cur.push_back(oq.pop_front());
      while (oq.size() > 0 && !oq[0].sop) cur.push_back(oq.pop_front());
    end else begin
      cur.push_back(cq[where].pop_front());
      while (cq[where].size() > 0 && !cq[where][0].sop) cur.push_back(cq[where].pop_front());
    end
  endtask

  task automatic pick_packet();
    if (sender_hold) return;
    if (oq.size() > 0 && sendable(oq[0])) begin
      take_packet(-1);
      return;
    end
    for (int i = 0; i < contexts; i++) begin
      int c = (rr_send + i) % N;
      if (cq[c].size() > 0 && sendable(cq[c][0])) begin
        // a configuration write keeps its context first in line, so its frame start follows at once
        rr_send = (cq[c][0].data[7:0] == T_WR) ? c : (c + 1) % N;
        take_packet(c);
        return;
      end
    end
  endtask

  task automatic drive_idle();
    s_valid = 1'b0;
    s_data = rnd256();
    s_user = rnd();
    s_dest = 4'(rnd());
    s_last = rnd() % 2;
    drv_tag = 0;
    drv_mark = 1'b0;
  endtask

  task automatic drive_ingress();
    int e = edge_count + 1;
    bit accepting = !in_reset && e >= accept_edge;
    if (!accepting) begin
      drive_idle();
      s_valid = (rnd() % 4) != 0;
      return;
    end
    if (e < quiet_until) begin
      drive_idle();
      return;
    end
    if (cur.size() == 0) pick_packet();
    if (cur.size() == 0 || (cur[0].sop && idle_percent > 0 && int'(rnd() % 100) < idle_percent)) begin
      drive_idle();
      return;
    end
    if (cur[0].gap > 0) begin
      beat_t b = cur[0];
      b.gap--;
      cur[0] = b;
      drive_idle();
      return;
    end
    begin
      beat_t b = cur.pop_front();
      s_valid = 1'b1;
      s_data = b.data;
      s_user = b.user;
      s_dest = b.dest;
      s_last = b.last;
      drv_tag = b.tag;
      drv_mark = b.mark;
    end
  endtask

  task automatic drive_isp();
    int e = edge_count + 1;
    bit accepting = !in_reset && e >= accept_edge;
    if (force_credit_edges > 0) begin
      m_credit_valid = 1'b1;
      m_credit_dest = 4'(force_credit_dest);
      force_credit_edges--;
      return;
    end
    if (!accepting) begin
      m_credit_valid = (rnd() % 3) == 0;
      m_credit_dest = 4'(rnd());
      return;
    end
    m_credit_valid = 1'b0;
    m_credit_dest = 4'(rnd());
    if (e < quiet_until) return;
    if (isp_idle_percent > 0 && int'(rnd() % 100) < isp_idle_percent) return;
    for (int i = 0; i < contexts; i++) begin
      int c = (isp_rr + i) % N;
      if (isp_owed[c] > 0 && !isp_paused[c] && e - isp_last[c] >= isp_gap[c]) begin
        m_credit_valid = 1'b1;
        m_credit_dest = 4'(c);
        isp_owed[c]--;
        isp_last[c] = e;
        isp_rr = (c + 1) % N;
        return;
      end
    end
  endtask

  // The model and the drivers run here, once per cycle, and the run tasks only wait for it.
  event edge_done;

  always @(negedge clk) begin
    check_clock_grid();
    process_edge();
    -> edge_done;
    #(period / 4.0);
    run_ops();
    drive_ingress();
    drive_isp();
  end

  task automatic step();
    if (edge_count > max_edges) begin
      fail($sformatf("watchdog: %0d edges", max_edges));
      finish_run();
    end
    @(edge_done);
  endtask

  task automatic steps(int n);
    repeat (n) step();
  endtask

  // ------------------------------------------------------------------
  // packet builders
  // ------------------------------------------------------------------

  // beats are made out of line, since the run tasks build many packets
  function automatic beat_t make_beat(logic [255:0] d, int dest, bit last, bit sop);
    /*verilator no_inline_task*/
    beat_t b;
    b.data = d;
    b.user = parity_of(d);
    b.dest = 4'(dest);
    b.last = last;
    b.sop = sop;
    b.gap = 0;
    b.mode = M_CREDIT;
    b.need = 0;
    b.tag = 0;
    b.mark = 1'b0;
    return b;
  endfunction

  function automatic beat_t make_header(logic [255:0] noise, int dest, logic [7:0] typ, logic [7:0] byte1,
                                        logic [15:0] number, logic [31:0] value, bit last);
    /*verilator no_inline_task*/
    logic [255:0] d = noise;
    d[7:0] = typ;
    d[15:8] = byte1;
    d[31:16] = number;
    d[63:32] = value;
    return make_beat(d, dest, last, 1'b1);
  endfunction

  // The run tasks only record building steps here and the per-cycle block carries them out, so
  // the build keeps a single copy of the packet code however often the runs call it.
  localparam int OP_HEADER = 0;
  localparam int OP_LINE = 1;
  localparam int OP_BEAT = 2;
  localparam int OP_DEST = 3;
  localparam int OP_GAP = 4;
  localparam int OP_FLIP_USER = 5;
  localparam int OP_FLIP_DATA = 6;
  localparam int OP_MARK = 7;
  localparam int OP_CUT = 8;
  localparam int OP_EXTEND = 9;
  localparam int OP_COMMIT = 10;

  typedef struct {
    int code;
    int a;
    int b;
    int c;
    int d;
    logic [31:0] value;
  } op_t;

  int ops [$];

  function automatic void add_op(int code, int a, int b = 0, int c = 0, int d = 0, logic [31:0] value = '0);
    ops.push_back(code);
    ops.push_back(a);
    ops.push_back(b);
    ops.push_back(c);
    ops.push_back(d);
    ops.push_back(int'(value));
  endfunction

  function automatic void build_header(int dest, logic [7:0] typ, logic [7:0] byte1, logic [15:0] number,
                                       logic [31:0] value, bit last);
    add_op(OP_HEADER, dest, int'(typ), int'(byte1), (int'(number) << 1) | int'(last), value);
  endfunction

  function automatic void build_line(int dest, int n, int line_number);
    add_op(OP_LINE, dest, n, line_number);
  endfunction

  function automatic void add_beat(int pattern, int dest, bit last);
    add_op(OP_BEAT, dest, pattern, int'(last));
  endfunction

  // negative codes in d stand for a random number field (and a random value for a read)
  function automatic void build_marker(int dest, logic [7:0] typ, int frame_number);
    add_op(OP_HEADER, dest, int'(typ), -1, ((frame_number & 16'hffff) << 1) | 1, '0);
  endfunction

  function automatic void build_write(int dest, int addr, logic [31:0] value);
    add_op(OP_HEADER, dest, int'(T_WR), addr, -1, value);
  endfunction

  function automatic void build_read(int dest, int addr);
    add_op(OP_HEADER, dest, int'(T_RD), addr, -2, '0);
  endfunction

  function automatic void commit(int where, int mode = M_CREDIT, int tag = 0, int need = -1);
    add_op(OP_COMMIT, where, mode, tag, need);
  endfunction

  function automatic void set_beat_dest(int k, int dest);
    add_op(OP_DEST, k, dest);
  endfunction

  function automatic void set_beat_gap(int k, int gap);
    add_op(OP_GAP, k, gap);
  endfunction

  function automatic void flip_user(int k, int byte_index);
    add_op(OP_FLIP_USER, k, byte_index);
  endfunction

  function automatic void flip_data(int k, int bit_index);
    add_op(OP_FLIP_DATA, k, bit_index);
  endfunction

  function automatic void mark_pixels();
    add_op(OP_MARK, 0);
  endfunction

  // end the built packet at beat k
  function automatic void cut_at(int k);
    add_op(OP_CUT, k);
  endfunction

  // add extra pixel beats after the last one
  function automatic void extend_by(int extra);
    add_op(OP_EXTEND, extra);
  endfunction

  task automatic run_ops();
    while (ops.size() >= 6) begin
      op_t o;
      beat_t b;
      o.code = ops.pop_front();
      o.a = ops.pop_front();
      o.b = ops.pop_front();
      o.c = ops.pop_front();
      o.d = ops.pop_front();
      o.value = ops.pop_front();
      case (o.code)
        OP_HEADER: begin
          logic [31:0] value = o.value;
          int number = o.d >>> 1;
          bit last = o.d[0];
          int byte1 = (o.c < 0) ? int'(rnd() % 256) : o.c;
          if (o.d < 0) begin
            number = int'(rnd() % 65536);
            last = 1'b1;
            if (o.d == -2) value = rnd();
          end
          if (o.c < 0) value = rnd();
          pb.push_back(make_header(rnd256(), o.a, 8'(o.b), 8'(byte1), 16'(number), value, last));
        end
        OP_LINE: begin
          logic [31:0] value = rnd();
          value[15:0] = 16'(o.b);
          pb.push_back(make_header(rnd256(), o.a, T_LINE, 8'(rnd()), 16'(o.c), value, o.b == 0));
          for (int k = 1; k <= o.b; k++) pb.push_back(make_beat(rnd256(), o.a, k == o.b, 1'b0));
        end
        OP_BEAT: pb.push_back(make_beat(256'(o.b), o.a, o.c != 0, pb.size() == 0));
        OP_DEST: begin
          b = pb[o.a];
          b.dest = 4'(o.b);
          pb[o.a] = b;
        end
        OP_GAP: begin
          b = pb[o.a];
          b.gap = o.b;
          pb[o.a] = b;
        end
        OP_FLIP_USER: begin
          b = pb[o.a];
          b.user[o.b] = ~b.user[o.b];
          pb[o.a] = b;
        end
        OP_FLIP_DATA: begin
          b = pb[o.a];
          b.data[o.b] = ~b.data[o.b];
          pb[o.a] = b;
        end
        OP_MARK: begin
          for (int k = 1; k < pb.size(); k++) begin
            b = pb[k];
            b.mark = 1'b1;
            pb[k] = b;
          end
        end
        OP_CUT: begin
          while (pb.size() > o.a + 1) void'(pb.pop_back());
          b = pb[o.a];
          b.last = 1'b1;
          pb[o.a] = b;
        end
        OP_EXTEND: begin
          b = pb[pb.size() - 1];
          b.last = 1'b0;
          pb[pb.size() - 1] = b;
          for (int i = 0; i < o.a; i++) pb.push_back(make_beat(rnd256(), int'(pb[0].dest), i == o.a - 1, 1'b0));
        end
        OP_COMMIT: begin
          b = pb[0];
          b.mode = o.b;
          b.need = (o.d < 0) ? pb.size() : o.d;
          pb[0] = b;
          for (int i = 0; i < pb.size(); i++) begin
            beat_t x = pb[i];
            x.tag = o.c;
            if (o.a < 0) oq.push_back(x);
            else cq[o.a].push_back(x);
          end
          pb.delete();
        end
        default: fail($sformatf("bench: unknown building step %0d", o.code));
      endcase
    end
  endtask

  function automatic bit ordered_empty();
    return oq.size() == 0 && ops.size() == 0;
  endfunction

  // a write whose next beat must follow at once: hold a credit for it too
  task automatic cfg_write_then(int c, int addr, logic [31:0] value);
    build_write(c, addr, value);
    commit(-1, M_CREDIT, 0, 2);
  endtask

  task automatic cfg_write(int c, int addr, logic [31:0] value);
    build_write(c, addr, value);
    commit(-1);
  endtask

  task automatic cfg_read(int c, int addr);
    build_read(c, addr);
    commit(-1);
  endtask

  // ------------------------------------------------------------------
  // scenario helpers
  // ------------------------------------------------------------------

  function automatic bit sender_idle();
    if (!ordered_empty() || cur.size() > 0) return 1'b0;
    for (int c = 0; c < contexts; c++) if (cq[c].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit egress_idle();
    if (eg_open) return 1'b0;
    for (int c = 0; c < contexts; c++) if (eq[c].size() > 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic isp_topup();
    for (int c = 0; c < contexts; c++) begin
      int have = isp_cum[c] - sent_cum[c] + isp_owed[c];
      if (have < max_packet[c]) isp_owed[c] += max_packet[c] - have;
    end
  endtask

  task automatic wait_sent(int limit);
    int n = 0;
    while (!sender_idle() && n < limit) begin
      step();
      n++;
    end
    if (!sender_idle()) fail($sformatf("sender still busy after %0d cycles (ordered %0d beats left)", limit, oq.size()));
  endtask

  task automatic drain(int limit);
    int n = 0;
    while (!(sender_idle() && egress_idle()) && n < limit) begin
      if (n % 64 == 0) isp_topup();
      step();
      n++;
    end
    if (!(sender_idle() && egress_idle())) begin
      for (int c = 0; c < contexts; c++)
        if (eq[c].size() > 0)
          fail($sformatf("egress hang: context %0d has %0d words waiting (first from edge %0d), %0d credits held",
                         c, eq[c].size(), eq[c][0].ingest, isp_cum[c] - sent_cum[c]));
      if (!sender_idle()) fail("ingress sender never finished");
      finish_run();
    end
  endtask

  task automatic read_counters(int c);
    int addrs [12] = '{A_FPASS, A_FBUF, A_FDEC, A_FSKIP, A_DROPPED, A_MERGED, A_PERR, A_BAD,
                       A_DECISION, A_OCC, A_BUCKET, A_HWM};
    foreach (addrs[i]) cfg_read(c, addrs[i]);
  endtask

  task automatic final_reads();
    drain(4000);
    steps(20);
    for (int c = 0; c < contexts; c++) read_counters(c);
    drain(4000);
    steps(40);
    for (int c = 0; c < contexts; c++) begin
      cfg_read(c, A_ISPC);
      cfg_read(c, A_OCC);
      drain(500);
      steps(30);
    end
  endtask

  // Time-base changes are bracketed so that no decision depends on a predicted tick across them.
  task automatic ref_hold(bit hold);
    fs_block_until = edge_count + 40;
    steps(16);
    ref_enable = !hold;
    steps(24);
  endtask

  task automatic bucket_setup(int c, longint rate_value, longint depth_value);
    cfg_write(c, A_RATE, 32'(rate_value));
    cfg_write(c, A_DEPTH, 32'(depth_value));
  endtask

  // In test mode rst_n bypasses its synchronizer, so the core may accept from edge 2. Ports stay
  // idle up to edge 4 either way, and the first credit is expected by the functional deadline.
  // The lead is a fraction of the clk period, so a lead of 0.5 releases on the falling edge.
  task automatic release_core(real lead);
    #(period * (0.5 - lead));
    rst_n = 1'b1;
    rel_edge = edge_count + 1;
    accept_edge = rel_edge + (scan_mode ? 1 : 3);
    quiet_until = rel_edge + 3;
    live_edge = rel_edge + 5;
    first_grant = -1;
    in_reset = 1'b0;
    @(edge_done);
  endtask

  task automatic hold_core();
    rst_n = 1'b0;
    in_reset = 1'b1;
    accept_edge = 1 << 30;
    rel_edge = 1 << 30;
    live_edge = 1 << 30;
    model_reset();
    for (int c = 0; c < contexts; c++) isp_owed[c] = 0;
  endtask

  // assert at this negedge, hold low for low_cycles, release lead periods before the next rising edge
  task automatic core_reset(int low_cycles, real lead, int credit_dest);
    hold_core();
    steps(low_cycles);
    if (credit_dest >= 0) begin
      force_credit_dest = credit_dest;
      force_credit_edges = 4;
    end
    release_core(lead);
  endtask

  // ref reset: asserted delay_assert ns from now, held for low_ns
  task automatic ref_reset(real delay_assert, real low_ns);
    fs_block_until = edge_count + 80;
    fork
      begin
        #(delay_assert);
        ref_rst_n = 1'b0;
        #(low_ns);
        ref_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic power_on();
    rst_n = 1'b0;
    ref_rst_n = 1'b0;
    in_reset = 1'b1;
    model_reset();
    for (int c = 0; c < contexts; c++) begin
      isp_auto[c] = 1'b1;
      isp_paused[c] = 1'b0;
      isp_gap[c] = 0;
    end
    fork
      begin
        #(47.3);
        ref_rst_n = 1'b1;
      end
    join_none
    steps(2);
    judge = 1'b1;
    steps(28);
    release_core(0.5);
  endtask

  task automatic stream_frame(int c, int where, int frame_number, int lines, int n, int tag_base);
    build_marker(c, T_FS, frame_number);
    commit(where);
    for (int l = 0; l < lines; l++) begin
      build_line(c, n, l);
      commit(where, M_CREDIT, tag_base + l);
    end
    build_marker(c, T_FE, frame_number);
    commit(where);
  endtask

  // beats per 1000 cycles over edges first..last, at the ingress or the egress
  function automatic int throughput(bit egress, int first, int last);
    int beats;
    if (first < 1 || last <= first || last >= in_count_at.size()) return 0;
    if (egress) beats = eg_count_at[last] - eg_count_at[first - 1];
    else beats = in_count_at[last] - in_count_at[first - 1];
    return (beats * 1000) / (last - first + 1);
  endfunction

  // ------------------------------------------------------------------
  // runs
  // ------------------------------------------------------------------

  // Synchronized sensors: every ring stands at the same index when the frame starts of all
  // contexts arrive back to back, and again for the frame ends. Under a bank of i mod 4 each burst
  // would queue in one bank. A line on every context keeps the egress reading ahead of each burst.
  task automatic synchronized_markers();
    int apart = 0;
    for (int t = 6; t < 8; t++) begin
      in_tag_first[t] = -1;
      in_tag_last[t] = -1;
    end
    phase_idle = 0;
    for (int burst = 0; burst < 2; burst++) begin
      for (int c = 0; c < contexts; c++) begin
        build_line(c, LONG_LINE, 10 + burst);
        commit(-1);
      end
      for (int c = 0; c < contexts; c++) begin
        build_marker(c, burst ? T_FE : T_FS, 2);
        commit(-1, M_CREDIT, 6 + burst);
      end
    end
    drain(4 * N * RING);

    // the bursts took N consecutive ingress cycles each, from rings at one index
    for (int c = 1; c < contexts; c++) if (ring_index[c] != ring_index[0]) apart++;
    if (apart > 0) fail($sformatf("bench: %0d rings are not at the index of context 0 after the markers", apart));
    for (int t = 6; t < 8; t++)
      if (in_tag_last[t] - in_tag_first[t] != N - 1)
        fail($sformatf("bench: frame markers of all contexts took edges %0d..%0d, not %0d in a row", in_tag_first[t], in_tag_last[t], N));
    $display("synchronized markers: frame starts at edges %0d..%0d, frame ends at edges %0d..%0d",
             in_tag_first[6], in_tag_last[6], in_tag_first[7], in_tag_last[7]);
    $display("FIGURE synchronized_ready_idle_cycles %0d", phase_idle);
  endtask

  task automatic run_workload();
    int in_figure;
    int eg_figure;
    max_edges = 9000 + 4 * N * RING;
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = RING;
    for (int c = 0; c < contexts; c++) stream_frame(c, c, 1, 5, LONG_LINE, 1);
    drain(8000);
    in_figure = throughput(1'b0, in_tag_first[2], in_tag_last[4]);
    eg_figure = throughput(1'b1, eg_tag_first[2], eg_tag_last[4]);
    $display("steady window: ingress edges %0d..%0d, egress edges %0d..%0d",
             in_tag_first[2], in_tag_last[4], eg_tag_first[2], eg_tag_last[4]);
    $display("FIGURE ingress_beats_per_kcycle %0d", in_figure);
    $display("FIGURE egress_beats_per_kcycle %0d", eg_figure);
    $display("FIGURE cycles %0d", edge_count);
    if (in_figure < 1000 || eg_figure < 1000)
      fail($sformatf("sustained rate below one beat per cycle: ingress %0d, egress %0d per 1000 cycles", in_figure, eg_figure));
    synchronized_markers();
    final_reads();
  endtask

  task automatic run_cut_through();
    int first;
    max_edges = 3000;
    power_on();
    isp_auto[0] = 1'b0;
    isp_owed[0] = RING;
    while (held[0] < 40 || isp_cum[0] < RING) step();
    steps(20);
    build_line(0, 16, 1);
    mark_pixels();
    commit(-1);
    drain(500);
    if (cut_latency.size() == 0) fail("no pixel beat measured");
    else begin
      first = cut_latency[0];
      $display("FIGURE cut_through_cycles %0d", first);
      foreach (cut_latency[i])
        if (cut_latency[i] != 8) begin
          fail($sformatf("cut-through of pixel beat %0d took %0d cycles, 8 expected", i + 1, cut_latency[i]));
          break;
        end
    end

    // binned beats count from the second beat of their pair
    cut_latency.delete();
    cfg_write(1, A_CONTROL, 1);
    cfg_write(1, A_PASS, 1);
    isp_owed[1] = RING;
    isp_owed[0] = RING;
    while (held[1] < 40 || isp_cum[1] < RING) step();
    build_marker(1, T_FS, 1);
    commit(-1);
    steps(40);
    build_line(1, 6, 1);
    mark_pixels();
    commit(-1);
    drain(500);
    $display("binned cut-through %0d cycles", (cut_latency.size() > 0) ? cut_latency[0] : -1);
    foreach (cut_latency[i])
      if (cut_latency[i] != 8) begin
        fail($sformatf("binned cut-through of output beat %0d took %0d cycles, 8 expected", i + 1, cut_latency[i]));
        break;
      end
    isp_auto[0] = 1'b1;
    final_reads();
  endtask

  // frame rate halving, decimation, buffering, back-to-back frame end and start, time base hold
  task automatic run_admission();
    int next_frame [N];
    int frame_number [N];
    int stop_edge;
    int level_due;
    int level_round = 0;
    max_edges = 9000;
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = RING;
    ref_hold(1'b1);
    cfg_write(0, A_CONTROL, 1);
    bucket_setup(0, 32'h01_9999, 70);
    cfg_write(0, A_PASS, 40);
    cfg_write(0, A_DEC, 40);
    cfg_write(1, A_CONTROL, 1);
    bucket_setup(1, 32'h01_9999, 70);
    cfg_write(1, A_PASS, 60);
    cfg_write(1, A_DEC, 20);
    cfg_write(2, A_CONTROL, 1);
    bucket_setup(2, 32'h03_0000, 100);
    cfg_write(2, A_PASS, 10);
    cfg_write(2, A_LOW, 8);
    cfg_write(3, A_CONTROL, 1);
    bucket_setup(3, 32'h04_0000, 80);
    cfg_write(3, A_PASS, 50);
    cfg_write(3, A_DEC, 50);
    cfg_write(4, A_PASS, 5);
    cfg_write(4, A_DEC, 3);
    bucket_setup(5, 32'h01_0000, 30);
    cfg_write(5, A_DEC, 10);
    wait_sent(400);
    ref_hold(1'b0);
    for (int c = 0; c < contexts; c++) begin
      next_frame[c] = edge_count + 10 * c;
      frame_number[c] = 0;
    end
    stop_edge = edge_count + 4200;
    level_due = edge_count + 250;

    while (edge_count < stop_edge) begin
      // halving, decimation and background contexts run on their own queues
      foreach (next_frame[c]) begin
        if (c == 3 || c == 4 || c == 5) continue;
        // the next frame starts a fixed time after the last one has been sent
        if (next_frame[c] < 0 && cq[c].size() == 0)
          next_frame[c] = edge_count + ((c == 1) ? 150 : 200 + rnd_range(-20, 20));
        if (next_frame[c] >= 0 && edge_count >= next_frame[c] && cq[c].size() == 0) begin
          int lines = (c >= 6) ? 2 : 4;
          int n = (c >= 6) ? rnd_range(20, 60) : 15;
          stream_frame(c, c, frame_number[c], lines, n, 0);
          frame_number[c]++;
          next_frame[c] = -1;
        end
      end

      // context 2 falls behind for a while, so its passing frames are buffered
      if (edge_count == stop_edge - 3600) isp_paused[2] = 1'b1;
      if (edge_count == stop_edge - 2600) isp_paused[2] = 1'b0;

      // the time base stops and restarts
      if (edge_count == stop_edge - 2000) begin
        ref_hold(1'b1);
        steps(300);
        ref_hold(1'b0);
      end

      // context 3: frame end and the next frame start on consecutive beats
      if (edge_count >= next_frame[3] && ordered_empty()) begin
        if (frame_number[3] == 0) begin
          build_marker(3, T_FS, 0);
          commit(-1);
        end else begin
          build_marker(3, T_FE, frame_number[3] - 1);
          commit(-1, M_CREDIT, 0, 2);
          build_marker(3, T_FS, frame_number[3]);
          commit(-1);
        end
        for (int l = 0; l < 3; l++) begin
          build_line(3, 20, l);
          commit(-1);
        end
        frame_number[3]++;
        next_frame[3] = edge_count + 260;
      end

      // contexts 4 and 5: a configuration write right before the frame start that must use it
      if (edge_count >= level_due && cq[4].size() == 0 && cq[5].size() == 0 && ops.size() == 0) begin
        int which = level_round % 4;
        level_round++;
        level_due = edge_count + 450;
        build_write(4, A_CONTROL, which % 2);
        commit(4, M_CREDIT, 0, 2);
        build_marker(4, T_FS, which);
        commit(4);
        build_marker(4, T_FE, which);
        commit(4);
        build_write(5, A_CONTROL, 1);
        commit(5);
        build_write(5, A_PASS, (which % 2) ? 20 : 100);
        commit(5, M_CREDIT, 0, 2);
        build_marker(5, T_FS, which);
        commit(5);
        build_marker(5, T_FE, which);
        commit(5);
        build_read(5, A_DECISION);
        commit(5);
        cfg_read(0, A_BUCKET);
        cfg_read(3, A_BUCKET);
      end
      step();
    end
    for (int c = 0; c < contexts; c++) cq[c].delete();
    drain(3000);
    $display("frames of context 0: passed %0d, skipped %0d; context 1 decimated %0d; context 2 buffered %0d",
             frames[0][PASS], frames[0][SKIPPED], frames[1][DECIMATED], frames[2][BUFFERED]);
    if (frames[0][PASS] == 0 || frames[0][SKIPPED] == 0) fail("context 0 never alternated between pass and skip");
    if (frames[1][DECIMATED] == 0) fail("context 1 never decimated");
    if (frames[2][BUFFERED] == 0) fail("context 2 never buffered");
    if (frames[3][SKIPPED] == 0 || frames[3][PASS] < 2) fail("context 3 never alternated between pass and skip");
    $display("level writes before frame starts: context 4 skipped %0d of %0d, context 5 decimated %0d of %0d",
             frames[4][SKIPPED], frames[4][PASS] + frames[4][SKIPPED], frames[5][DECIMATED], frames[5][PASS] + frames[5][DECIMATED]);
    if (frames[4][SKIPPED] == 0 || frames[5][DECIMATED] == 0) fail("frame starts after level writes never changed decision");
    final_reads();
  endtask

  task automatic set_decimating(int c);
    cfg_write(c, A_CONTROL, 1);
    bucket_setup(c, 32'hff_ffff, 0);
    cfg_write(c, A_PASS, 1);
    cfg_write(c, A_DEC, 0);
  endtask

  // A tlast beat is dropped in a binned line while half a pair is held (FRC interface, Ingress
  // checks). Charged, as a beat of another tdest after 1, 3 or 5 written pixel beats, it lets the
  // held half leave as the last word. Half the contexts pause before it, so that the earlier
  // words have left. A binned line follows and must not pick up the half.
  task automatic held_half_charged(int c);
    int written = 2 * (c % 3) + 1;
    build_line(c, 8, 80);
    cut_at(written + 1);
    set_beat_dest(written + 1, (c % 2) ? 15 : (c + 1) % N);
    if (c % 2) set_beat_gap(written + 1, 20);
    commit(-1);
    build_line(c, 4, 81);
    commit(-1);
    wait_sent(600);
    cfg_read(c, A_MERGED);
    cfg_read(c, A_DROPPED);
    drain(1000);
  endtask

  // Without a credit the packet is closed and the held half is lost. The context gets a watermark
  // of 2 and spends its spare credits on writes, which give them back, so it holds credits for the
  // header and one pixel beat only, and the tlast beat right after that beat finds none.
  task automatic held_half_uncharged(int c);
    int waited = 0;
    cfg_write(c, A_MAXPKT, 2);
    cfg_write(c, A_HWM, 2);
    wait_sent(300);
    while (!egress_idle() && waited < 500) begin
      step();
      waited++;
    end
    steps(20);
    while (held[c] > 2) begin
      for (int i = held[c]; i > 2; i--) cfg_write(c, A_DEC, 0);
      wait_sent(300);
      steps(20);
    end
    if (held[c] != 2) fail($sformatf("bench: context %0d holds %0d ingress credits before the uncharged cut, not 2", c, held[c]));
    build_line(c, 8, 82);
    cut_at(2);
    commit(-1, M_CREDIT, 0, 2);
    cfg_write(c, A_MAXPKT, RING);
    cfg_write(c, A_HWM, RING);
    build_line(c, 3, 83);
    commit(-1);
    wait_sent(600);
    cfg_read(c, A_MERGED);
    cfg_read(c, A_DROPPED);
    cfg_read(c, A_BAD);
    drain(1000);
  endtask

  // every context decimating, each in a frame of its own around the cuts
  task automatic held_half_cuts(bit charged);
    ref_hold(1'b1);
    for (int c = 0; c < contexts; c++) set_decimating(c);
    wait_sent(400);
    ref_hold(1'b0);
    for (int c = 0; c < contexts; c++) begin
      build_marker(c, T_FS, 3);
      commit(-1);
      if (charged) held_half_charged(c);
      else held_half_uncharged(c);
      build_marker(c, T_FE, 3);
      commit(-1);
    end
  endtask

  // ------------------------------------------------------------------
  // clearing the parity alarm
  // ------------------------------------------------------------------

  // PARITY_ERRORS of context c, read on a quiet egress, where the snapshot is exact
  task automatic parity_count(int c, output int count);
    drain(2000);
    perr_answers.delete();
    cfg_read(c, A_PERR);
    drain(500);
    count = (perr_answers.size() == 1) ? perr_answers[0] : -1;
    if (count != saturated(perr_cum[c]))
      fail($sformatf("PARITY_ERRORS of context %0d read %0d on a quiet egress, expected %0d", c, count, saturated(perr_cum[c])));
  endtask

  // A write to PARITY_ERRORS from context c, its header sampled at edge t. parity_error keeps the
  // level it had before edge t up to edge t+2, and after edge t+3 it is high exactly when a
  // mismatching beat left the egress after edge t+2. Callers keep the egress free of faulty words
  // around a write made with the alarm down.
  task automatic write_parity_errors(int c, logic [31:0] value);
    int previous = clear_write_edge;
    int n = 0;
    int t;
    bit level;
    bit met;
    string cause;
    cfg_write(c, A_PERR, value);
    while (clear_write_edge == previous && n < 400) begin
      level = parity_error;
      step();
      n++;
    end
    if (clear_write_edge == previous) begin
      fail($sformatf("bench: the write to PARITY_ERRORS of context %0d was not taken within %0d cycles", c, n));
      return;
    end
    t = clear_write_edge;
    for (int e = t; e < t + CLEAR_DELAY; e++) begin
      if (e > t) step();
      if (parity_error !== level)
        fail($sformatf("parity_error %0d after edge %0d, expected %0d up to edge %0d (write to PARITY_ERRORS of context %0d at edge %0d)",
                       parity_error, edge_count, level, t + CLEAR_DELAY - 1, c, t));
    end
    met = last_mismatch == t + CLEAR_DELAY - 1;
    cause = met ? "a mismatching egress beat after the edge before" : "no mismatching egress beat after the edge before";
    step();
    if (parity_error !== met)
      fail($sformatf("parity_error %0d after edge %0d, expected %0d (write to PARITY_ERRORS of context %0d at edge %0d, alarm %0d before it, %s)",
                     parity_error, edge_count, met, c, t, level, cause));
    $display("write to PARITY_ERRORS of context %0d at edge %0d: parity_error %0d after edge %0d, %0d after edge %0d",
             c, t, level, t + CLEAR_DELAY - 1, parity_error, t + CLEAR_DELAY);
  endtask

  // The alarm stays as it is over a read of PARITY_ERRORS, writes to 0x27, BAD_BEATS and CONTROL,
  // and writes to PARITY_ERRORS that the ingress drops (a failed byte check, a tdest of N).
  task automatic other_accesses(int c);
    bit level = parity_error;
    cfg_read(c, A_PERR);
    cfg_write(c, 'h27, 32'hffff_ffff);
    cfg_write(c, A_BAD, 32'hffff_ffff);
    cfg_write(c, A_CONTROL, enable[c]);
    build_write(c, A_PERR, 32'h0);
    flip_user(0, 9);
    commit(-1);
    build_write(N, A_PERR, 32'h0);
    commit(-1, M_FORCE);
    drain(500);
    steps(2 * CLEAR_DELAY);
    if (parity_error !== level)
      fail($sformatf("parity_error went from %0d to %0d over a read of PARITY_ERRORS, writes to 0x27, BAD_BEATS and CONTROL and dropped writes to PARITY_ERRORS of context %0d",
                     level, parity_error, c));
  endtask

  // A queued beat shaped as a write to PARITY_ERRORS that the ingress must not accept, for the
  // reason given. The alarm is high before it and stays high past the edge at which an accepted
  // write would have cleared it.
  task automatic refused_write(int c, int why, output int t);
    int previous = refused_last;
    int n = 0;
    bit armed = parity_error;
    t = -1;
    if (!armed) fail("bench: parity_error low before a beat shaped as a write to PARITY_ERRORS that the ingress does not accept");
    while (refused_last == previous && n < 600) begin
      step();
      n++;
    end
    if (refused_last == previous) begin
      fail($sformatf("bench: no beat shaped as a write to PARITY_ERRORS refused for %s within %0d cycles", refused_text(why, c), n));
      return;
    end
    t = refused_last;
    if (refused_why_at[t & 7] != why || refused_ctx_at[t & 7] != c)
      fail($sformatf("bench: the beat shaped as a write to PARITY_ERRORS at edge %0d was refused for %s, not for %s",
                     t, refused_text(refused_why_at[t & 7], refused_ctx_at[t & 7]), refused_text(why, c)));
    while (edge_count < t + CLEAR_DELAY + 2) step();
    if (armed && !parity_error)
      fail($sformatf("parity_error low after edge %0d, past the clear edge of a beat shaped as a write to PARITY_ERRORS at edge %0d that the ingress does not accept (%s)",
                     edge_count, t, refused_text(why, c)));
    $display("beat shaped as a write to 0x26 at edge %0d refused (%s): parity_error %0d after edge %0d",
             t, refused_text(why, c), parity_error, edge_count);
  endtask

  // The ISP of context c stops returning credits, and a long line spends all but a few of those
  // the egress holds, so the context's next packet waits in its ring below MAX_PACKET credits.
  task automatic stall_egress(int c);
    int n = 0;
    drain(2000);
    while (isp_owed[c] > 0 && n < 4 * RING) begin
      step();
      n++;
    end
    isp_paused[c] = 1'b1;
    build_line(c, LONG_LINE, 30);
    commit(-1);
    wait_sent(2 * RING);
    while (eq[c].size() > 0 && n < 8 * RING) begin
      step();
      n++;
    end
    steps(20);
    if (eq[c].size() > 0 || isp_cum[c] - sent_cum[c] >= max_packet[c])
      fail($sformatf("bench: the egress of context %0d holds %0d credits with %0d words waiting, MAX_PACKET %0d",
                     c, isp_cum[c] - sent_cum[c], eq[c].size(), max_packet[c]));
  endtask

  task automatic release_egress(int c);
    isp_paused[c] = 1'b0;
    drain(6 * RING);
  endtask

  // Header not charged: behind the stalled egress a line of 4R words fills the ring to
  // HIGH_WATERMARK, so the sender holds no credit when the write comes. The write counts in
  // BAD_BEATS and nowhere else.
  task automatic write_without_credit(int c);
    int bad_before;
    int dropped_before;
    int t;
    stall_egress(c);
    build_line(c, MAX_COUNT, 31);
    commit(-1);
    wait_sent(2 * RING);
    steps(20);
    if (held[c] != 0 || ingest_cum[c] - sent_cum[c] != hwm[c])
      fail($sformatf("bench: context %0d holds %0d ingress credits with %0d words in its ring, HIGH_WATERMARK %0d",
                     c, held[c], ingest_cum[c] - sent_cum[c], hwm[c]));
    bad_before = bad_beats;
    dropped_before = dropped[c];
    build_write(c, A_PERR, 32'h0);
    commit(-1, M_FORCE);
    refused_write(c, R_CREDIT, t);
    if (bad_beats != bad_before + 1 || dropped[c] != dropped_before)
      fail($sformatf("bench: the write to PARITY_ERRORS of context %0d without a credit counted %0d in BAD_BEATS and %0d in BEATS_DROPPED",
                     c, bad_beats - bad_before, dropped[c] - dropped_before));
    cfg_read((c + 1) % N, A_BAD);
    release_egress(c);
    cfg_read(c, A_BAD);
    cfg_read(c, A_DROPPED);
    drain(500);
  endtask

  // Headers while the context awaits its early end on the egress: one on the edge after the tlast
  // beat, while the end is still on its way to the egress, and one long after. Both hold a credit,
  // so only the pending end drops them, and each counts in BEATS_DROPPED.
  task automatic write_awaiting_early_end(int c);
    int bad_before;
    int dropped_before;
    int tlast_edge;
    int t;
    stall_egress(c);
    bad_before = bad_beats;
    dropped_before = dropped[c];
    build_line(c, 10, 32);
    cut_at(3);
    commit(-1);
    build_write(c, A_PERR, 32'h0);
    commit(-1, M_AWAIT);
    refused_write(c, R_EARLY, t);
    tlast_edge = done_edge(await_pkt[c]);
    if (t >= 0 && t != tlast_edge + 1)
      fail($sformatf("bench: the write to PARITY_ERRORS of context %0d came at edge %0d, not right after its tlast beat at edge %0d",
                     c, t, tlast_edge));
    steps(30);
    build_write(c, A_PERR, 32'hffff_ffff);
    commit(-1, M_AWAIT);
    refused_write(c, R_EARLY, t);
    if (dropped[c] != dropped_before + 2 || bad_beats != bad_before)
      fail($sformatf("bench: the writes to PARITY_ERRORS of context %0d behind its early end counted %0d in BEATS_DROPPED and %0d in BAD_BEATS",
                     c, dropped[c] - dropped_before, bad_beats - bad_before));
    release_egress(c);
    cfg_read(c, A_DROPPED);
    drain(500);
  endtask

  // Beats inside a line that carry the type and address of a write to PARITY_ERRORS: the first is
  // written as pixel data, the second lies beyond the count and is dropped.
  task automatic write_shaped_pixels(int c);
    int t;
    build_header(c, T_LINE, 8'h00, 16'd33, 32'd1, 1'b0);
    add_beat(32'h2604, c, 1'b0);
    add_beat(32'h2604, c, 1'b1);
    commit(-1);
    refused_write(c, R_INSIDE, t);
    drain(500);
    steps(2 * CLEAR_DELAY);
    if (!parity_error) fail($sformatf("parity_error low after a line of context %0d with pixel beats shaped as writes to PARITY_ERRORS", c));
    cfg_read(c, A_DROPPED);
  endtask

  // Contexts 0 and 1 carry the faults, contexts 2 and 3 write PARITY_ERRORS, and the last two
  // contexts send the writes that the ingress refuses.
  task automatic parity_clears();
    int count_before [2];
    int count_after [2];

    // one beat charged to nothing, so that BAD_BEATS has a count to keep
    build_marker(N, T_FS, 0);
    commit(-1, M_FORCE);

    // alarm up: other accesses and refused writes keep it, a write to PARITY_ERRORS clears it,
    // counts stay
    for (int c = 0; c < 2; c++) parity_count(c, count_before[c]);
    other_accesses(2);
    write_without_credit(N - 2);
    write_awaiting_early_end(N - 1);
    write_shaped_pixels(N - 2);
    write_parity_errors(2, 32'h0000_0000);
    for (int c = 0; c < 2; c++) begin
      parity_count(c, count_after[c]);
      if (count_before[c] == 0 || count_after[c] != count_before[c])
        fail($sformatf("PARITY_ERRORS of context %0d read %0d before the clear and %0d after it", c, count_before[c], count_after[c]));
    end
    cfg_read(2, A_BAD);
    drain(500);
    if (bad_beats == 0) fail("bench: BAD_BEATS was zero at the clear");

    // alarm down: the same accesses and a write to PARITY_ERRORS leave it down
    write_parity_errors(3, 32'hffff_ffff);
    other_accesses(3);

    // A new fault on context 1 raises the alarm. A second line, faulty in every pixel beat, waits
    // in the ring until the ISP has given back the credits of the first.
    isp_paused[1] = 1'b1;
    build_line(1, LONG_LINE, 20);
    flip_data(LONG_LINE / 2, 77);
    commit(-1);
    build_line(1, LONG_LINE, 21);
    for (int k = 1; k <= LONG_LINE; k++) flip_user(k, k % 32);
    commit(-1);
    wait_sent(1000);
    steps(20);
    if (!parity_error) fail("parity_error low after a new fault on context 1");

    // a clear edge in the middle of the faulty line: the set wins
    isp_paused[1] = 1'b0;
    wait_started(1, 2 * RING + 100);
    steps(LONG_LINE / 4);
    write_parity_errors(2, rnd());
    if (clears_met == 0) fail("bench: no clear edge of a write to PARITY_ERRORS met a mismatching egress beat");
    drain(2000);

    // with the faulty words gone, a clear takes the alarm down again
    write_parity_errors(3, 32'h0000_0001);
    $display("parity alarm: %0d clear edges met a mismatching egress beat", clears_met);
  endtask

  task automatic run_binning();
    int sizes [8] = '{LONG_LINE, LONG_LINE - 1, 1, 0, 2, 3, 7, LONG_LINE};
    max_edges = 6000 + 800 * N;
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = RING;
    ref_hold(1'b1);
    set_decimating(0);
    wait_sent(200);
    ref_hold(1'b0);

    // decimated frame with odd and even lines and upstream byte faults
    build_marker(0, T_FS, 1);
    commit(-1);
    for (int i = 0; i < 7; i++) begin
      build_line(0, sizes[i], i);
      if (sizes[i] >= 4) begin
        flip_user(1, 3);
        flip_data(2, 100);
        flip_data(3, 8 * 20 + 5);
      end
      commit(-1);
    end

    // a long binned line followed at once by another context's header
    build_line(0, LONG_LINE, 7);
    commit(-1, M_CREDIT, 0, LONG_LINE + 1);
    build_line(1, 10, 0);
    flip_data(4, 200);
    flip_user(6, 31);
    commit(-1, M_CREDIT, 0, 11);
    build_marker(0, T_FE, 1);
    commit(-1);

    // header faults drop the packet
    build_line(2, 6, 0);
    flip_user(0, 1);
    commit(-1);
    build_marker(2, T_FS, 2);
    flip_data(0, 8 * 30 + 2);
    commit(-1);
    build_line(2, 4, 1);
    flip_user(0, 5);
    commit(-1);
    build_line(2, 5, 2);
    commit(-1);

    // a second decimated frame, back to back with other contexts
    build_marker(0, T_FS, 2);
    commit(-1);
    for (int i = 0; i < 6; i++) begin
      build_line(0, sizes[(i + 3) % 8], i);
      commit(-1);
      build_line(N - 4 + i % 3, 5 + i, i);
      commit(-1);
    end

    // Beats of another tdest fall between the halves of two pairs, so the held half must
    // survive a beat that passes through. The line ends early on an even written beat.
    build_line(0, 10, 6);
    set_beat_dest(2, 1);
    set_beat_dest(5, 1);
    set_beat_gap(4, 3);
    commit(-1);
    build_marker(0, T_FE, 2);
    commit(-1);
    drain(4000);
    if (!parity_error) fail("parity_error low after mismatching beats");
    cfg_read(0, A_PERR);
    cfg_read(1, A_PERR);
    cfg_read(0, A_MERGED);
    cfg_read(2, A_DROPPED);
    parity_clears();

    held_half_cuts(1'b0);
    final_reads();
  endtask

  function automatic bit all_credits_returned();
    for (int c = 0; c < contexts; c++) if (isp_owed[c] > 0) return 1'b0;
    return 1'b1;
  endfunction

  task automatic run_held_half();
    max_edges = 3000 + 500 * N;
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = RING;

    // every context holds MAX_PACKET egress credits before its first packet
    while (!all_credits_returned()) step();
    held_half_cuts(1'b1);
    final_reads();
  endtask

  task automatic wait_started(int c, int limit);
    int n = 0;
    while (!(eg_open && eg_ctx == c) && n < limit) begin
      step();
      n++;
    end
    if (n >= limit) fail($sformatf("egress never started context %0d within %0d cycles", c, limit));
  endtask

  // A long line of a busy context, held in the ring until it gets its credits, keeps the egress
  // busy while a complete packet and a slowly arriving line meet behind it. In each phase round
  // robin alone would pick the slow line when the busy one ends.
  task automatic start_busy(int busy);
    isp_owed[busy] = max_packet[busy] - (isp_cum[busy] - sent_cum[busy]);
    wait_started(busy, 2 * RING + 100);
  endtask

  task automatic expect_next(int busy, int c);
    int seen = starts;
    int n = 0;
    while (starts == seen && n < 2 * RING + 100) begin
      step();
      n++;
    end
    if (start_ctx != c)
      fail($sformatf("after the line of context %0d the egress started context %0d, not the complete packet of context %0d",
                     busy, start_ctx, c));
  endtask

  task automatic slow_line(int c, int n);
    build_line(c, n, 10);
    for (int k = 1; k <= n; k++) set_beat_gap(k, 8);
    commit(-1);
  endtask

  task automatic complete_first();
    for (int c = 0; c < contexts; c++) begin
      isp_auto[c] = c != 0 && c != 1 && c != N - 1;
      isp_owed[c] = isp_auto[c] ? RING : 0;
    end

    // two long lines and sixteen answers of context 0 wait for their credits
    cfg_write(0, A_MAXPKT, 1);
    build_line(1, LONG_LINE, 0);
    commit(-1);
    build_line(N - 1, LONG_LINE, 0);
    commit(-1);
    for (int i = 0; i < 16; i++) cfg_read(0, A_CONTROL);
    wait_sent(3000);
    steps(40);

    // sixteen complete answers against a slow line of context 2
    start_busy(1);
    isp_owed[0] = 16;
    slow_line(2, 24);
    expect_next(1, 0);
    wait_sent(1000);
    while (eq[0].size() > 0 || eq[2].size() > 0 || eg_open) step();

    // a complete line of context 3 against a slow line of context 0, which ended packets before
    cfg_write(0, A_MAXPKT, RING);
    isp_auto[0] = 1'b1;
    isp_auto[1] = 1'b1;
    wait_sent(100);
    isp_owed[0] = RING - (isp_cum[0] - sent_cum[0]);
    steps(2 * RING);
    start_busy(N - 1);
    build_line(3, 4, 0);
    commit(-1);
    slow_line(0, 24);
    expect_next(N - 1, 3);
    wait_sent(1000);
    isp_auto[N - 1] = 1'b1;
    drain(1000);
  endtask

  function automatic int isp_held(int c);
    return isp_cum[c] + isp_owed[c] - sent_cum[c];
  endfunction

  // For every context in turn, a slowly arriving line meets a complete packet of the next context
  // behind a long line of the context before, where round robin alone would pick the slow line.
  // The complete packet ends before the slow line's header is sampled, and its credits are in hand
  // before either is sent, so the scheduler never sees the slow header without an eligible
  // complete packet beside it. The complete packet must therefore start next, whatever the cycle
  // of the decision, and the slow line after it.
  task automatic complete_first_each();
    for (int c = 0; c < contexts; c++) isp_auto[c] = 1'b0;
    for (int slow = 0; slow < contexts; slow++) begin
      int busy = (slow + N - 1) % N;
      int ready = (slow + 1) % N;
      int seen;
      int n = 0;
      for (int t = 5; t < 8; t++) begin
        in_tag_first[t] = -1;
        in_tag_last[t] = -1;
        eg_tag_first[t] = -1;
        eg_tag_last[t] = -1;
      end

      // spend the credits of the busy context, so its long line waits in the ring
      while (isp_held(busy) >= max_packet[busy] && n < 2 * RING) begin
        cfg_read(busy, A_CONTROL);
        wait_sent(100);
        while (eq[busy].size() > 0 || eg_open) step();
        n++;
      end
      build_line(busy, LONG_LINE, slow);
      commit(-1, M_CREDIT, 7);
      wait_sent(3000);
      for (int c = 0; c < contexts; c++)
        if (c != busy && isp_held(c) < max_packet[c]) isp_owed[c] += max_packet[c] - isp_held(c);
      while (isp_cum[ready] - sent_cum[ready] < max_packet[ready] || isp_cum[slow] - sent_cum[slow] < max_packet[slow]) step();
      if (eq[busy].size() != LONG_LINE + 1 || eg_open)
        fail($sformatf("bench: the long line of context %0d did not wait for its credits", busy));
      isp_owed[busy] += max_packet[busy] - isp_held(busy);
      wait_started(busy, 2 * RING + 100);

      // the complete packet, then the slow line
      build_line(ready, 4, 0);
      commit(-1, M_CREDIT, 5);
      build_line(slow, 30, 10);
      for (int k = 1; k <= 30; k++) set_beat_gap(k, 8);
      commit(-1, M_CREDIT, 6);
      expect_next(busy, ready);
      seen = starts;
      while (starts == seen) step();
      if (start_ctx != slow)
        fail($sformatf("after the complete packet of context %0d the egress started context %0d, not the slow line of context %0d",
                       ready, start_ctx, slow));
      wait_sent(1000);
      while (!egress_idle()) step();

      // the slow header was in the ring before the long line ended, and the slow line still open
      if (in_tag_last[5] >= in_tag_first[6] || in_tag_first[6] + 8 >= eg_tag_last[7] || in_tag_last[6] <= eg_tag_last[7])
        fail($sformatf("bench: the preference of context %0d over %0d was not set up (ends %0d, %0d..%0d, long line out %0d)",
                       ready, slow, in_tag_last[5], in_tag_first[6], in_tag_last[6], eg_tag_last[7]));
    end
    for (int c = 0; c < contexts; c++) isp_auto[c] = 1'b1;
  endtask

  // one word of context c: a header-only line or a status answer
  task automatic one_word(int c, int i);
    if (i % 2) build_read(c, A_MAXPKT);
    else build_line(c, 0, i);
    commit(-1);
  endtask

  // Every context gets a backlog of one-word packets whose length brings its write pointer to bank
  // b, while its read pointer stays where the last trial left it. Rounds of one-word packets from
  // every context in turn then write bank b in N consecutive cycles, and later banks after it,
  // while the egress reads the backlogs from staggered pointers with their read-ahead. The ports
  // cannot show whether a holding queue filled, so the trials vary the backlogs and the release.
  task automatic queue_pressure(int trials, int rounds);
    int backlog [N];
    int waited;
    // Each of the three reads of a one-word packet may wait a cycle behind a full queue, on top of
    // the two idle cycles that the packet costs anyway, so the idle limit grows by three.
    stall_limit = STALL_LIMIT + 3;
    for (int c = 0; c < contexts; c++) begin
      isp_auto[c] = 1'b0;
      isp_owed[c] = 0;
      cfg_write(c, A_MAXPKT, 1);
    end
    wait_sent(300);
    steps(40);

    // spend every egress credit, so that each trial releases its own
    for (int c = 0; c < contexts; c++)
      for (int i = 0; i < isp_cum[c] - sent_cum[c]; i++) one_word(c, i);
    wait_sent(700 * N);
    for (waited = 0; waited < 700 * N && !egress_idle(); waited++) step();
    for (int c = 0; c < contexts; c++)
      if (isp_cum[c] != sent_cum[c]) fail($sformatf("bench: context %0d still holds egress credits", c));
    long_idle_runs = 0;

    for (int trial = 0; trial < trials; trial++) begin
      int bank = trial % 4;
      for (int c = 0; c < contexts; c++) begin
        backlog[c] = 4 * rnd_range(1, 3) + (bank - next_bank(c) + 4) % 4;
        for (int i = 0; i < backlog[c]; i++) one_word(c, i);
      end
      wait_sent(2000);
      for (waited = 0; waited < 400; waited++) begin
        bit ready = 1'b1;
        for (int c = 0; c < contexts; c++) if (held[c] < rounds) ready = 1'b0;
        if (ready) break;
        step();
      end
      steps(10);
      for (int c = 0; c < contexts; c++)
        if (next_bank(c) != bank) fail($sformatf("bench: context %0d does not write bank %0d next", c, bank));

      // release the backlogs and write the rounds
      for (int c = 0; c < contexts; c++) isp_owed[c] = backlog[c] + rounds;
      steps(rnd_range(0, 12));
      for (int r = 0; r < rounds; r++)
        for (int c = 0; c < contexts; c++) one_word(c, r);
      wait_sent(2000);
      for (waited = 0; waited < 4000 && !egress_idle(); waited++) step();
      if (!egress_idle()) fail($sformatf("egress did not empty after write queue trial %0d", trial));
    end

    $display("queue pressure: %0d trials, %0d egress idle runs beyond %0d cycles with a packet ready", trials, long_idle_runs, STALL_LIMIT);
    for (int c = 0; c < contexts; c++) begin
      cfg_write(c, A_MAXPKT, RING);
      isp_auto[c] = 1'b1;
      isp_owed[c] = RING;
    end

    // the slow ISP phase after this one expects every context to hold a ring of credits
    for (waited = 0; waited < 3000; waited++) begin
      bit owed = 1'b0;
      for (int c = 0; c < contexts; c++) if (isp_owed[c] > 0) owed = 1'b1;
      if (!owed) break;
      step();
    end
    drain(3000);
    stall_limit = STALL_LIMIT;
  endtask

  task automatic run_banks();
    int w0;
    int w1;
    int recovery;
    max_edges = 100 * RING + 1500 * N + 30000;
    power_on();
    complete_first();
    complete_first_each();
    for (int c = 0; c < contexts; c++) isp_owed[c] = RING;

    // bursts of one-beat packets from many contexts between lines
    for (int burst = 0; burst < 6; burst++) begin
      for (int i = 0; i < 24; i++) begin
        int c = rnd_range(0, N - 1);
        case (rnd() % 4)
          0: build_marker(c, T_FS, i);
          1: build_marker(c, T_FE, i);
          2: build_read(c, rnd_range(0, 7));
          default: build_line(c, 0, i);
        endcase
        commit(-1);
      end
      for (int i = 0; i < 4; i++) begin
        build_line(rnd_range(0, N - 1), rnd_range(1, 40), i);
        commit(-1);
      end
    end
    drain(3000);

    // rounds of one-word packets meet staggered reads on one bank
    queue_pressure(24, 8);

    // one slow ISP context while the others stream
    // The slow context gathers MAX_PACKET credits at one per 16 cycles before each line, so the
    // time it needs grows with the ring.
    isp_gap[5] = 16;
    for (int c = 0; c < contexts; c++) stream_frame(c, c, 1, 2, LONG_LINE, 0);
    drain(40 * RING);
    isp_gap[5] = 0;

    // ISP lag with decimated and full contexts, then recovery
    ref_hold(1'b1);
    for (int c = 0; c < 4; c++) set_decimating(c);
    wait_sent(400);
    ref_hold(1'b0);
    steps(40);
    for (int c = 0; c < contexts; c++) stream_frame(c, c, 2, 3, (c < 4) ? LONG_LINE : 60, 0);
    steps(150);
    for (int c = 0; c < contexts; c++) isp_paused[c] = 1'b1;
    steps(400);
    for (int c = 0; c < contexts; c++) isp_paused[c] = 1'b0;
    w0 = edge_count + 1;
    while (!(sender_idle() && egress_idle()) && edge_count < w0 + 3000) step();
    w1 = edge_count;
    recovery = throughput(1'b1, w0, w1);
    $display("FIGURE isp_lag_recovery_egress_beats_per_kcycle %0d", recovery);
    drain(2000);
    final_reads();
  endtask

  // ------------------------------------------------------------------
  // a packet right behind a packet of its own context
  // ------------------------------------------------------------------

  // Context PAIR_CONTEXT alone sends a packet of `first` beats (a frame start for one beat, else a
  // line) and, `gap` edges after its last beat, a line of `second` beats. It holds MAX_PACKET +
  // first - 1 egress credits, so the second packet also needs a credit sampled `delay` edges after
  // the first packet's last beat. Once a header has left, the packet's credits cover every beat, so
  // each later beat must leave one cycle after the one before, or CUT_THROUGH cycles after it was
  // sampled if that is later.
  localparam int PAIR_CONTEXT = 4;
  localparam int PAIR_GAPS = 8;
  localparam int PAIR_DELAYS = 11;
  localparam int PAIR_REPORTS = 8;
  localparam int CUT_THROUGH = 8;

  bit pair_on = 1'b0;
  int pair_from;
  int pair_in [$];
  int pair_out [$];
  bit pair_last [$];
  int pair_credits [$];
  int pair_frame = 0;
  int pair_cases = 0;
  int pair_failed = 0;

  always @(edge_done)
    if (pair_on && !in_reset && edge_count >= pair_from) begin
      if (s_valid && int'(s_dest) == PAIR_CONTEXT) pair_in.push_back(edge_count);
      if (m_valid && int'(m_dest) == PAIR_CONTEXT) begin
        pair_out.push_back(edge_count);
        pair_last.push_back(m_last);
      end
      if (m_credit_valid && int'(m_credit_dest) == PAIR_CONTEXT) pair_credits.push_back(edge_count);
    end

  function automatic string pair_edges(int list [$], int origin);
    string text = "";
    foreach (list[i]) text = {text, (i == 0) ? "" : ", ", $sformatf("%0d", list[i] - origin)};
    if (list.size() == 0) text = "none";
    return text;
  endfunction

  task automatic pair_case(int first, int second, int mp, int gap, int delay, bit exact);
    int c = PAIR_CONTEXT;
    int total = first + second;
    int t0;
    int tc;
    int n = 0;
    int errors_before = errors;
    bit late = 1'b0;
    bit report = exact || pair_failed < PAIR_REPORTS;
    string name;

    // egress idle, MAX_PACKET + first - 1 egress credits and ingress credits for both packets
    settle_egress(200);
    hold_credits(c, mp + first - 1);
    while ((held[c] < total || !all_credits_returned()) && n < 100) begin
      step();
      n++;
    end
    if (held[c] < total) begin
      fail($sformatf("bench: credits pair: context %0d holds %0d ingress credits, %0d needed", c, held[c], total));
      return;
    end
    steps(2);

    // both packets, and the credit that completes MAX_PACKET for the second
    pair_in.delete();
    pair_out.delete();
    pair_last.delete();
    pair_credits.delete();
    pair_from = edge_count + 1;
    pair_on = 1'b1;
    if (first == 1) build_marker(c, T_FS, pair_frame);
    else build_line(c, first - 1, pair_frame);
    commit(-1);
    build_line(c, second - 1, pair_frame);
    set_beat_gap(0, gap);
    commit(-1);
    pair_frame++;
    t0 = pair_from;
    tc = t0 + first - 1 + delay;
    while (edge_count < tc - 1) step();
    force_credit_dest = c;
    force_credit_edges = 1;
    n = 0;
    while (!(pair_out.size() >= total && pair_last[pair_out.size() - 1]) && n < 60) begin
      step();
      n++;
    end
    pair_on = 1'b0;
    pair_cases++;

    name = $sformatf("credits pair (first packet %s, second %s, MAX_PACKET %0d, second header %0d edges after the first packet's last beat, credit %0d edges after it; context %0d, edges counted from the first header, sampled at edge %0d)",
                     count_of(first, "beat"), count_of(second, "beat"), mp, gap, delay, c, t0);

    // the case as planned
    begin
      bit planned = pair_in.size() == total && pair_credits.size() == 1 && pair_credits[0] == tc;
      for (int i = 0; i < pair_in.size() && planned; i++)
        if (pair_in[i] != t0 + i + ((i >= first) ? gap : 0)) planned = 1'b0;
      if (!planned) begin
        fail($sformatf("bench: %s: beats sampled at edges %s and egress credits at edges %s, expected the second header at edge %0d and one credit at edge %0d",
                       name, pair_edges(pair_in, t0), pair_edges(pair_credits, t0), first + gap, tc - t0));
        pair_failed++;
        return;
      end
    end
    if (pair_out.size() != total || !pair_last[first - 1] || !pair_last[total - 1]) begin
      if (report)
        fail($sformatf("%s: beats left on m_axis after edges %s, expected %0d beats in two packets", name, pair_edges(pair_out, t0), total));
      pair_failed++;
      return;
    end

    // the directed edges
    if (exact) begin
      if (pair_out[0] != t0 + CUT_THROUGH)
        fail($sformatf("%s: the frame start left after edge %0d, expected after edge %0d: a beat into an empty ring, with egress credits in hand and the egress idle, leaves %0d cycles after it was sampled (FRC interface, Latency)",
                       name, pair_out[0] - t0, CUT_THROUGH, CUT_THROUGH));
      if (pair_out[first] != pair_out[first - 1] + 1)
        fail($sformatf("%s: the line header left after edge %0d, expected after edge %0d with no idle cycle behind the frame start: its last credit was sampled at edge %0d = t, and a credit sampled at edge t counts for a packet that follows the previous packet of its context with no idle cycle between when its header leaves after edge t+3 or later behind a one-beat packet (FRC interface, Egress credits)",
                       name, pair_out[first] - t0, pair_out[first - 1] + 1 - t0, tc - t0));
    end

    // no idle cycle inside a packet while its next word is visible
    for (int i = 1; i < total && !late; i++) begin
      int due = pair_out[i - 1] + 1;
      if (i == first) continue;
      if (pair_in[i] + CUT_THROUGH > due) due = pair_in[i] + CUT_THROUGH;
      if (pair_out[i] <= due) continue;
      late = 1'b1;
      if (report)
        fail($sformatf("%s: beats left after edges %s; pixel beat %0d of the %s packet, sampled at edge %0d, left after edge %0d with m_axis_tvalid low after edge %0d, expected after edge %0d: its word was visible by then (cut-through takes %0d cycles, FRC interface, Latency), and the packet's MAX_PACKET egress credits were counted when its header left; the egress sends each beat of a packet in order, one beat per cycle while words are visible and credits last, and within a packet waits, without gaps of its own, for words that are not yet visible (FRC interface, Egress)",
                       name, pair_edges(pair_out, t0), (i < first) ? i : i - first, (i < first) ? "first" : "second",
                       pair_in[i] - t0, pair_out[i] - t0, due - t0, due - t0, CUT_THROUGH));
    end
    if (late || errors != errors_before) pair_failed++;
  endtask

  // the directed case, then its neighbours
  task automatic pair_sweep();
    int c = PAIR_CONTEXT;

    // spend the egress credits left by the runs before, one frame start each
    isp_auto[c] = 1'b0;
    isp_owed[c] = 0;
    cfg_write(c, A_HWM, 16);
    cfg_write(c, A_MAXPKT, 1);
    wait_sent(100);
    steps(CONFIG_SETTLE);
    for (int i = isp_cum[c] - sent_cum[c]; i > 0; i--) begin
      build_marker(c, T_FS, i);
      commit(-1);
    end
    settle_egress(4 * RING);
    if (isp_cum[c] != sent_cum[c]) fail($sformatf("bench: context %0d still holds egress credits", c));

    cfg_write(c, A_MAXPKT, 2);
    wait_sent(100);
    steps(CONFIG_SETTLE);
    pair_case(1, 2, 2, 0, 6, 1'b1);

    for (int mp = 2; mp <= 4; mp++) begin
      cfg_write(c, A_MAXPKT, mp);
      wait_sent(100);
      steps(CONFIG_SETTLE);
      for (int first = 1; first <= 3; first++)
        for (int second = 2; second <= 3; second++) begin
          int longer = (first > second) ? first : second;
          int failed_before = pair_failed;
          if (mp != longer && mp != longer + 1) continue;
          for (int gap = 0; gap < PAIR_GAPS; gap++)
            for (int delay = 1; delay <= PAIR_DELAYS; delay++) pair_case(first, second, mp, gap, delay, 1'b0);
          if (pair_failed != failed_before)
            $display("credits pair: first packet %s, second %s, MAX_PACKET %0d: %0d of %0d cases failed",
                     count_of(first, "beat"), count_of(second, "beat"), mp, pair_failed - failed_before, PAIR_GAPS * PAIR_DELAYS);
        end
    end
    settle_egress(200);
    $display("credits pair: %0d cases, %0d failed", pair_cases, pair_failed);
    if (pair_failed > PAIR_REPORTS)
      fail($sformatf("credits pair: %0d cases failed, the first %0d reported above", pair_failed, PAIR_REPORTS));
    isp_auto[c] = 1'b1;
  endtask

  task automatic run_credits();
    max_edges = 60000;
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = RING;

    // watermark writes and clamps
    cfg_write(2, A_MAXPKT, 16);
    cfg_write(2, A_HWM, 20);
    cfg_read(2, A_HWM);
    wait_sent(400);
    for (int i = 0; i < 400 && held[2] > 20; i++) begin
      if (ordered_empty()) begin
        build_marker(2, T_FS, i);
        commit(-1);
      end
      step();
    end
    wait_sent(100);
    steps(300);
    if (held[2] != 20) fail($sformatf("context 2 holds %0d ingress credits, HIGH_WATERMARK 20", held[2]));
    cfg_write(2, A_HWM, 5);
    cfg_read(2, A_HWM);
    cfg_write(2, A_HWM, 1000);
    cfg_read(2, A_HWM);
    cfg_write(2, A_HWM, 16);
    cfg_write(2, A_MAXPKT, 40);
    cfg_read(2, A_MAXPKT);
    cfg_read(2, A_HWM);
    cfg_write(2, A_MAXPKT, 0);
    cfg_read(2, A_MAXPKT);
    cfg_write(2, A_MAXPKT, 32'h200);
    cfg_read(2, A_MAXPKT);
    cfg_read(2, A_HWM);
    cfg_write(2, A_LOW, 300);
    cfg_read(2, A_LOW);
    cfg_write(2, A_LOW, 5);
    cfg_read(2, A_LOW);
    drain(2000);

    // MAX_PACKET above HIGH_WATERMARK raises it, at or below leaves it
    for (int c = 0; c < contexts; c++) begin
      cfg_write(c, A_MAXPKT, 8);
      cfg_write(c, A_HWM, 10 + c);
      cfg_read(c, A_HWM);
      cfg_write(c, A_MAXPKT, 10 + c);
      cfg_read(c, A_HWM);
      cfg_write(c, A_MAXPKT, 11 + c);
      cfg_read(c, A_MAXPKT);
      cfg_read(c, A_HWM);
      cfg_write(c, A_MAXPKT, 6);
      cfg_read(c, A_HWM);
      cfg_write(c, A_MAXPKT, 32'h200);
      cfg_read(c, A_MAXPKT);
      cfg_read(c, A_HWM);
    end
    drain(2000);

    // credits granted and used in one cycle
    cfg_write(3, A_MAXPKT, 4);
    cfg_write(3, A_HWM, 4);
    cfg_write(4, A_MAXPKT, 2);
    cfg_write(4, A_HWM, 2);
    wait_sent(200);
    for (int i = 0; i < 160; i++) begin
      build_marker(3, (i % 2) ? T_FE : T_FS, i);
      commit(3);
    end
    for (int i = 0; i < 240; i++) begin
      build_marker(4, (i % 2) ? T_FE : T_FS, i);
      commit(4, M_FORCE);
    end
    drain(3000);

    // bursts of configuration reads while another context sends a long line
    for (int r = 0; r < 3; r++) begin
      build_line(1, MAX_COUNT, r);
      commit(-1);
      for (int i = 0; i < 12; i++) cfg_read(5, rnd_range(0, 7));
      build_line(5, 30, r);
      commit(-1);
      for (int i = 0; i < 5; i++) cfg_read(1, (i % 2) ? A_HWM : A_OCC);
      build_line(1, 20, r);
      commit(-1);
      cfg_read(5, A_ISPC);
    end
    isp_gap[5] = 6;
    drain(3000);
    isp_gap[5] = 0;

    // a packet right behind a packet of its own context
    pair_sweep();
    final_reads();
  endtask

  // every register of every context
  task automatic read_all_registers();
    int known [20] = '{A_CONTROL, A_RATE, A_DEPTH, A_PASS, A_DEC, A_HWM, A_LOW, A_MAXPKT, A_BUCKET, A_OCC,
                       A_ISPC, A_DECISION, A_FPASS, A_FBUF, A_FDEC, A_FSKIP, A_DROPPED, A_MERGED, A_PERR, A_BAD};
    for (int c = 0; c < contexts; c++) foreach (known[i]) cfg_read(c, known[i]);
  endtask

  // Sweep values differ between every pair of registers and contexts, even as the clamps and the
  // field widths store them, and all but CONTROL are odd. CONTROL is written as zero, so a stray
  // write of any other value shows in its bit 0, and a stray all-ones write shows everywhere.
  // The clamped registers take three bands of odd values below 4R, MAX_PACKET in the lowest.
  function automatic logic [31:0] sweep_value(int c, int a, int pass);
    case (a)
      A_CONTROL: return 0;
      A_RATE: return 32'ha5_0001 + (c << 4) + (pass << 8);
      A_DEPTH: return 32'h3_0001 + (c << 4) + (pass << 8);
      A_PASS: return 32'h6_0001 + (c << 4) + (pass << 8);
      A_DEC: return 32'h1_0001 + (c << 4) + (pass << 8);
      A_HWM: return RING - 1 - 2 * c;
      A_LOW: return RING - 1 - 2 * N - 2 * c;
      default: return RING - 1 - 4 * N - 2 * c;
    endcase
  endfunction

  // A write must land on its own register of its own context and nowhere else. The writable
  // registers are written in rising and then falling address order, since a stray write to a
  // register written later in the same group would be hidden. Every other address then takes
  // all ones. Every register of every context is read back after each group.
  task automatic register_sweep();
    for (int c = 0; c < contexts; c++) begin
      for (int pass = 0; pass < 2; pass++) begin
        for (int i = 0; i < 8; i++) begin
          int a = pass ? 7 - i : i;
          cfg_write(c, a, sweep_value(c, a, pass));
        end
        read_all_registers();
        drain(3000);
      end
      for (int a = 8; a < 256; a++) cfg_write(c, a, 32'hffff_ffff);
      read_all_registers();
      for (int a = 8; a < 256; a++)
        if (!(a inside {['h10:'h13], ['h20:'h26], 'h28})) cfg_read(c, a);
      drain(3000);
    end
  endtask

  task automatic run_config();
    int known [20] = '{A_CONTROL, A_RATE, A_DEPTH, A_PASS, A_DEC, A_HWM, A_LOW, A_MAXPKT, A_BUCKET, A_OCC,
                       A_ISPC, A_DECISION, A_FPASS, A_FBUF, A_FDEC, A_FSKIP, A_DROPPED, A_MERGED, A_PERR, A_BAD};
    int unknown [9] = '{'h08, 'h0f, 'h14, 'h1f, 'h27, 'h29, 'h30, 'h80, 'hff};
    int target = N - 1;
    max_edges = 40000;
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = RING;

    // reset values and unknown addresses
    for (int c = 0; c < contexts; c++) begin
      foreach (known[i]) cfg_read(c, known[i]);
      foreach (unknown[i]) cfg_read(c, unknown[i]);
    end
    drain(3000);

    // every writable register, with bits beyond its width
    ref_hold(1'b1);
    for (int c = 0; c < contexts; c++) begin
      cfg_write(c, A_CONTROL, 32'hffff_fffe);
      cfg_write(c, A_RATE, 32'hffab_cdef ^ c);
      cfg_write(c, A_DEPTH, 32'hffff_0000 | c);
      cfg_write(c, A_PASS, 32'h1234_5678 + c);
      cfg_write(c, A_DEC, 32'h8765_4321 - c);
      cfg_write(c, A_MAXPKT, 32'd10 + c);
      cfg_write(c, A_HWM, 32'd60 - c);
      cfg_write(c, A_LOW, 32'd3 * c);
      for (int a = 0; a < 8; a++) cfg_read(c, a);
      cfg_write(c, A_CONTROL, 32'h0000_0003);
      cfg_read(c, A_CONTROL);
      cfg_write(c, A_CONTROL, 32'h0000_0000);
    end

    // read-only and unknown addresses ignore writes
    for (int c = 0; c < contexts; c++) begin
      for (int a = 'h10; a <= 'h13; a++) cfg_write(c, a, 32'h5a5a_5a5a);
      for (int a = 'h20; a <= 'h28; a++) cfg_write(c, a, 32'h0000_1234);
      cfg_write(c, 'h08, 32'hffff_ffff);
      cfg_read(c, 'h08);
      for (int a = 'h11; a <= 'h13; a++) cfg_read(c, a);
      for (int a = 'h20; a <= 'h28; a++) cfg_read(c, a);
    end
    drain(3000);
    for (int c = 0; c < contexts; c++) bucket_setup(c, 0, 0);
    wait_sent(300);
    ref_hold(1'b0);

    // a configuration write followed on the next beat by a frame start that uses it
    ref_hold(1'b1);
    bucket_setup(target, 32'hff_ffff, 0);
    cfg_write(target, A_PASS, 5);
    cfg_write(target, A_DEC, 0);
    wait_sent(200);
    ref_hold(1'b0);
    for (int k = 0; k < 4; k++) begin
      wait_sent(300);
      steps(80);
      case (k)
        0: cfg_write_then(target, A_CONTROL, 1);
        1: cfg_write_then(target, A_PASS, 0);
        2: begin
          cfg_write(target, A_PASS, 4);
          cfg_write_then(target, A_DEC, 2);
        end
        default: cfg_write_then(target, A_CONTROL, 0);
      endcase
      build_marker(target, T_FS, k);
      commit(-1);
      cfg_read(target, A_DECISION);
      build_line(target, 3, k);
      commit(-1);
      build_marker(target, T_FE, k);
      commit(-1);
    end
    drain(2000);
    if (frames[target][SKIPPED] != 1 || frames[target][DECIMATED] != 1 || frames[target][PASS] != 2)
      fail("frame starts right after configuration writes did not follow them");

    // the whole register space of every context, with the time base held so buckets stay put
    ref_hold(1'b1);
    register_sweep();
    ref_hold(1'b0);
    final_reads();
  endtask

  task automatic run_protocol();
    int wait_edges;
    int quiet = N - 2;
    int waiting = N - 1;

    // background contexts stay clear of the two above
    int side_a = 4 % (N - 2);
    int side_b = 5 % (N - 2);

    max_edges = 16000;
    power_on();
    for (int c = 0; c < quiet; c++) isp_owed[c] = RING;
    for (int c = quiet; c < contexts; c++) isp_auto[c] = 1'b0;
    cfg_write(quiet, A_MAXPKT, 4);
    cfg_write(quiet, A_HWM, 4);
    wait_sent(300);

    for (int round = 0; round < 2; round++) begin
      // background traffic between the faulty packets
      build_line(0, 30, round);
      commit(-1);

      // short packet, its tlast beat written
      build_line(2, 10, 0);
      cut_at(6);
      commit(-1);
      build_line(side_a, 12, round);
      commit(-1);

      // long packet
      build_line(2, 5, 1);
      extend_by(3);
      commit(-1);
      build_line(side_b, 8, round);
      commit(-1);

      // bad headers: parity, unknown types, count beyond the ring
      build_line(2, 4, 2);
      flip_user(0, 1);
      commit(-1);
      build_header(2, 8'h00, 8'h00, 16'h0, 32'h0, 1'b0);
      add_beat(1, 2, 1'b0);
      add_beat(2, 2, 1'b1);
      commit(-1);
      build_header(2, 8'h07, 8'h00, 16'h0, 32'h0, 1'b1);
      commit(-1);
      build_header(2, 8'hff, 8'h00, 16'h0, 32'h0, 1'b0);
      add_beat(3, 2, 1'b1);
      commit(-1);
      build_header(2, T_LINE, 8'h00, 16'h0, 32'(RING), 1'b0);
      add_beat(4, 2, 1'b1);
      commit(-1);
      build_line(1, 6, round);
      commit(-1);

      // tdest out of range
      build_line(N + 1, 2, 0);
      commit(-1, M_FORCE);
      build_marker(N, T_FS, 0);
      commit(-1, M_FORCE);
      build_marker(15, T_FE, 0);
      commit(-1, M_FORCE);

      // tdest changed inside a packet
      build_line(2, 6, 3);
      set_beat_dest(3, 5);
      commit(-1);

      // a short line that ends on its header
      build_line(2, 5, 4);
      cut_at(0);
      commit(-1);
      build_line(2, 3, 5);
      commit(-1);
      drain(1500);

      // the tlast beat is dropped after a pause, when every earlier word has left
      build_line(1, 8, 10);
      set_beat_gap(8, 20);
      set_beat_dest(8, 3);
      commit(-1);
      build_line(1, 4, 11);
      commit(-1);
      build_line(3, 4, 11);
      commit(-1);
      drain(1500);

      if (round > 0) continue;

      // beats without credit: the quiet context has used all its credits on words the ISP will not take
      isp_paused[quiet] = 1'b1;
      for (int settle = 0; settle < 6 && (settle == 0 || held[quiet] != 0); settle++) begin
        wait_edges = 0;
        while ((held[quiet] != 0 || !sender_idle()) && wait_edges < 600) begin
          if (held[quiet] > 0 && ordered_empty() && cur.size() == 0) begin
            build_marker(quiet, T_FS, wait_edges);
            commit(-1);
          end
          step();
          wait_edges++;
        end
        steps(30);
      end
      if (held[quiet] != 0)
        fail($sformatf("context %0d kept receiving ingress credits with its ring at HIGH_WATERMARK (holds %0d, %0d words waiting)",
                       quiet, held[quiet], ingest_cum[quiet] - sent_cum[quiet]));
      build_line(quiet, 3, 0);
      commit(-1, M_FORCE);
      build_marker(quiet, T_FE, 0);
      commit(-1, M_FORCE);
      wait_sent(100);
      isp_paused[quiet] = 1'b0;
      isp_owed[quiet] = 8;
      drain(1000);

      // a header while the context awaits its early end on the egress, which holds no credit for it
      build_line(waiting, 6, 0);
      cut_at(3);
      commit(-1);
      build_marker(waiting, T_FS, 0);
      commit(-1, M_AWAIT);
      build_line(waiting, 2, 1);
      commit(-1, M_AWAIT);
      wait_sent(200);
      steps(30);
      isp_owed[waiting] = RING;
      isp_auto[waiting] = 1'b1;
      drain(1500);
      build_marker(waiting, T_FS, 1);
      commit(-1);

      // a packet started with fewer credits than beats
      wait_sent(200);
      build_line(2, 8, 6);
      commit(-1, M_CREDIT, 0, 4);
      build_line(0, 5, 6);
      commit(-1);
      drain(1500);
    end

    // early ends on every context but the quiet one, tlast written, between other traffic
    for (int c = 0; c < contexts; c++) begin
      if (c == quiet) continue;
      build_line(c, 12, 20);
      cut_at(4 + c % 3);
      commit(-1);
      build_line((c + 3) % quiet, 6, 21);
      commit(-1);
    end
    drain(1500);

    // closing beat on every context
    for (int c = 0; c < contexts; c++) isp_auto[c] = 1'b1;
    isp_topup();
    for (int c = 0; c < contexts; c++) begin
      int closes = closes_expected;
      int cut = 1 + c % 3;

      // The header must find MAX_PACKET egress credits, so that its words leave at once.
      for (int n = 0; n < 300 && isp_cum[c] - sent_cum[c] < max_packet[c]; n++) step();

      // The packets stay within four beats, the quiet context's MAX_PACKET. The pause before the
      // dropped tlast beat lets every earlier word leave first, so the model knows a closing beat
      // must follow rather than a tlast on the last word.
      build_line(c, 3, 30 + c);
      cut_at(cut);
      set_beat_gap(cut, 20);
      set_beat_dest(cut, (c % 2) ? 15 : (c + 1) % N);
      commit(-1);
      build_line(c, 3, 40 + c);
      commit(-1);
      drain(600);
      if (closes_expected != closes + 1)
        fail($sformatf("bench: the dropped tlast beat of context %0d came before its earlier words had left", c));
    end

    // a header 1 to 6 edges after the dropped tlast beat, dropped whole while the close is pending
    for (int c = 0; c < contexts; c++)
      for (int k = 1; k <= 6; k++) begin
        int closes = closes_expected;
        int drops = dropped[c];
        int cut = 1 + (c + k) % 2;

        for (int n = 0; n < 300 && isp_cum[c] - sent_cum[c] < max_packet[c]; n++) step();

        // The closing packet holds a credit for the header too, so that the header is charged and
        // only the pending close can drop it. Both stay within the quiet context's HIGH_WATERMARK of 4.
        build_line(c, 3, 50 + k);
        cut_at(cut);
        set_beat_gap(cut, 20);
        set_beat_dest(cut, (k % 2) ? 15 : (c + 1) % N);
        commit(-1, M_CREDIT, 0, cut + 2);
        if (k % 2) build_read(c, A_HWM);
        else build_line(c, 0, 60 + k);
        set_beat_gap(0, k - 1);
        commit(-1, M_FORCE);
        build_line(c, 3, 70 + k);
        commit(-1);
        drain(600);
        if (closes_expected != closes + 1)
          fail($sformatf("bench: the dropped tlast beat of context %0d came before its earlier words had left", c));
        if (dropped[c] != drops + 2)
          fail($sformatf("bench: the header of context %0d sent %0d edges after the dropped tlast beat was not charged before the close", c, k));
      end
    final_reads();
  endtask

  task automatic traffic_burst(int packets);
    for (int i = 0; i < packets; i++) begin
      int c = rnd_range(0, N - 1);
      int n = rnd_range(0, 40);
      if (rnd() % 5 == 0) build_marker(c, (rnd() % 2) ? T_FS : T_FE, i);
      else begin
        build_line(c, n, i);
        if (n >= 3 && rnd() % 6 == 0) flip_data(2, rnd_range(0, 255));
      end
      commit(c);
    end
  endtask

  task automatic reset_checks(int credit_dest);
    for (int c = 0; c < contexts; c++) cfg_read(c, A_ISPC);
    cfg_read(0, A_BAD);
    for (int a = 0; a < 8; a++) cfg_read(rnd_range(0, N - 1), a);
    cfg_read(credit_dest, A_OCC);
    cfg_read(credit_dest, A_DECISION);
    wait_sent(300);
    steps(20);
    for (int c = 0; c < contexts; c++) begin
      isp_auto[c] = 1'b1;
      isp_owed[c] = RING;
    end
  endtask

  // core reset with an access at the first accepted edge and ISP credits at edges 1 to 4
  task automatic reset_with_access(int low_cycles, real lead);
    int credit_dest = rnd_range(0, N - 1);
    int beat_dest = rnd_range(0, N - 1);
    for (int c = 0; c < contexts; c++) cq[c].delete();
    oq.delete();
    build_marker(beat_dest, T_FS, 0);
    commit(-1, M_FORCE);
    core_reset(low_cycles, lead, credit_dest);
    reset_checks(credit_dest);
  endtask

  task automatic bucket_probe();
    cfg_read(0, A_BUCKET);
    cfg_read(1, A_BUCKET);
  endtask

  task automatic reset_bucket_config();
    ref_hold(1'b1);
    bucket_setup(0, 32'h01_0000, 20000);
    bucket_setup(1, 32'h00_8000, 20000);
    wait_sent(200);
    ref_hold(1'b0);
  endtask

  // Both resets are held while scan_mode changes.
  task automatic switch_mode(bit test, bit ref_running, real lead);
    for (int c = 0; c < contexts; c++) cq[c].delete();
    oq.delete();
    ref_rst_n = 1'b0;
    ref_enable = !test || ref_running;
    hold_core();
    steps(16);
    scan_mode = test;

    // ref_rst_n low for 4 ref_clk cycles and more
    steps(48);
    ref_rst_n = 1'b1;
    steps(8);
    release_core(lead);
    for (int c = 0; c < contexts; c++) begin
      isp_auto[c] = 1'b1;
      isp_owed[c] = RING;
    end
  endtask

  // With the Gray counter on clk every sample is the successor of the last, so the core counts a
  // tick each cycle and a bucket gains RATE per cycle, ten times its rate on a 100 MHz ref_clk.
  // The phase runs with ref_clk at 100 MHz and again with it stopped. A time base clocked by clk OR
  // ref_clk misses the clk edges that fall while ref_clk is high, and one left on ref_clk gains
  // nothing while ref_clk stands still. Both BUCKET reads take the same path through the block,
  // and the rise between them must equal the cycles between them exactly.
  task automatic test_mode_phase(real lead, bit ref_running);
    string label = ref_running ? "ref_clk running" : "ref_clk stopped";
    int first = -1;
    int second = -1;
    int rise;
    int span;
    drain(3000);
    switch_mode(1'b1, ref_running, lead);

    // RATE of one word a tick, levels that only a tick per cycle reaches in time
    cfg_write(0, A_DEPTH, 4000);
    cfg_write(0, A_RATE, 32'h01_0000);
    cfg_write(0, A_CONTROL, 1);
    cfg_write(0, A_PASS, 200);
    cfg_write(0, A_DEC, 100);
    wait_sent(200);
    $display("test mode, %s: first ingress credit after edge %0d of the release", label, first_grant);

    // refill measured between two BUCKET reads
    answer_ctx.delete();
    answer_edge.delete();
    answer_value.delete();
    cfg_read(0, A_BUCKET);
    steps(400);
    cfg_read(0, A_BUCKET);
    drain(2000);
    foreach (answer_ctx[i]) begin
      if (answer_ctx[i] != 0) continue;
      if (first < 0) first = i;
      else if (second < 0) second = i;
    end
    if (second < 0) fail($sformatf("test mode, %s: BUCKET answers of context 0 missing", label));
    else begin
      rise = answer_value[second] - answer_value[first];
      span = answer_edge[second] - answer_edge[first];
      $display("test mode, %s: BUCKET of context 0 rose by %0d over %0d cycles at RATE 1.0", label, rise, span);
      if (rise != span)
        fail($sformatf("test mode, %s: BUCKET rose by %0d over %0d cycles, one tick per clk cycle gives exactly %0d",
                       label, rise, span, span));
    end

    // a frame start that passes only on that refill, then the debit of its frame
    stream_frame(0, -1, 1, 3, 20, 0);
    drain(1000);
    if (frames[0][PASS] != 1) fail($sformatf("test mode, %s: the frame of context 0 did not pass", label));
    steps(40);
    cfg_read(0, A_BUCKET);
    drain(2000);

    // back to functional mode
    switch_mode(1'b0, 1'b1, lead);
  endtask

  // A core reset falls in each cycle from the edge that samples a header until its word has left
  // the egress. The interface resets every register, so the packet must leave no trace, and we
  // take the strictest reading: every register of every context reads its reset value, a line
  // before the next frame start passes unbinned, the next frame is decided from a bucket of
  // exactly zero and its end debits exactly its own words.
  //
  // Kind 3 is a line whose tlast comes on a beat of another tdest after a pause, so that the beat
  // is dropped and only closes the line (a closing beat), and the sweep starts at the edge that
  // samples that beat. A close that survived the reset would record an early end that no written
  // word can clear, and every header of its context would then be dropped, configuration reads
  // of all contexts' registers among them.
  localparam int SWEEP_EDGES = 10;
  localparam int SWEEP_KINDS = 4;
  localparam int CLOSE_GAP = 20;

  task automatic reset_in_flight(int kind, int k, real phase, real lead);
    int c = (kind + k) % N;
    int n = 0;

    // a decimating frame, so a decision that survived the reset would show
    cfg_write(c, A_CONTROL, 1);
    cfg_write(c, A_PASS, 1);
    if (kind > 0) begin
      build_marker(c, T_FS, k);
      commit(-1);
    end
    wait_sent(300);
    steps(20);

    // the header in flight: frame start, line, configuration read, or the closing beat of a line
    in_tag_first[6] = -1;
    in_tag_last[6] = -1;
    case (kind)
      0: build_marker(c, T_FS, 100 + k);
      1: build_line(c, 6, k);
      2: build_read(c, A_FDEC);
      default: begin
        build_line(c, 3, k);
        cut_at(1);
        set_beat_gap(1, CLOSE_GAP);
        set_beat_dest(1, (k % 2) ? 15 : (c + 1) % N);
      end
    endcase
    commit(-1, M_CREDIT, 6);
    while ((in_tag_first[6] < 0 || (kind == 3 && in_tag_last[6] == in_tag_first[6])) && n < 500) begin
      step();
      n++;
    end
    if (in_tag_first[6] < 0) fail("bench: the header for the reset sweep was never sent");
    if (kind == 3 && in_tag_last[6] - in_tag_first[6] <= CLOSE_GAP)
      fail($sformatf("bench: the closing beat for the reset sweep was sampled %0d edges after its header, not after the pause",
                     in_tag_last[6] - in_tag_first[6]));
    steps(k);

    // Asserted phase periods after the falling edge, the reset is held a cycle longer to keep its
    // minimum.
    if (phase > 0.0) #(phase * period);
    for (int d = 0; d < contexts; d++) cq[d].delete();
    oq.delete();
    core_reset((phase > 0.0) ? 5 : 4, lead, -1);
    for (int d = 0; d < contexts; d++) begin
      isp_auto[d] = 1'b1;
      isp_owed[d] = RING;
    end

    // reset state, and a line before any frame start
    read_all_registers();
    build_line(c, 3, 0);
    commit(-1);
    drain(3000);

    // the next frame: decimated from zero, debited by its header and two binned words, then skipped
    cfg_write(c, A_CONTROL, 1);
    cfg_write(c, A_PASS, 1);
    stream_frame(c, -1, 1, 1, 4, 0);
    drain(1000);
    steps(40);
    answer_ctx.delete();
    answer_edge.delete();
    answer_value.delete();
    cfg_read(c, A_BUCKET);
    build_marker(c, T_FS, 2);
    commit(-1);
    cfg_read(c, A_DECISION);
    for (int a = A_FPASS; a <= A_MERGED; a++) cfg_read(c, a);
    drain(1000);
    if (answer_value.size() != 1 || answer_value[0] != -3)
      fail($sformatf("reset %0d edges after a header of kind %0d: BUCKET of context %0d after the next frame is %0d, not -3",
                     k, kind, c, (answer_value.size() > 0) ? answer_value[0] : 0));
    if (frames[c][DECIMATED] != 1 || frames[c][SKIPPED] != 1 || frames[c][PASS] != 0 || frames[c][BUFFERED] != 0)
      fail($sformatf("reset %0d edges after a header of kind %0d: context %0d did not decimate and then skip", k, kind, c));
  endtask

  task automatic reset_sweep(real phase, real lead);
    drain(3000);
    core_reset(4, lead, -1);
    for (int d = 0; d < contexts; d++) begin
      isp_auto[d] = 1'b1;
      isp_owed[d] = RING;
    end
    for (int kind = 0; kind < SWEEP_KINDS; kind++)
      for (int k = 0; k < SWEEP_EDGES; k++) reset_in_flight(kind, k, phase, lead);
  endtask

  task automatic run_reset();
    real leads [3] = '{0.5, 0.3, 0.12};
    real phases [6] = '{0.05, 0.31, 0.62, 1.3, 2.9, 6.4};
    // Each sweep step reads back the registers of all N contexts, so the budget grows with N.
    max_edges = 16000 + SWEEP_KINDS * SWEEP_EDGES * (900 + 100 * N);
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = RING;
    reset_bucket_config();

    // traffic with a parity fault, then a core reset alone
    traffic_burst(20);
    steps(rnd_range(150, 300));
    reset_with_access(4, leads[seed % 3]);
    if (parity_error) fail("parity_error still high after a core reset");
    reset_bucket_config();

    // ref reset alone in mid traffic
    traffic_burst(20);
    steps(rnd_range(50, 120));
    ref_reset(phases[seed % 6], 40.0 + 0.37 * real'(seed));
    steps(120);
    bucket_probe();
    steps(150);
    bucket_probe();
    drain(3000);

    // both together
    traffic_burst(12);
    steps(rnd_range(40, 90));
    ref_reset(0.2, 41.0);
    reset_with_access(4, leads[(seed + 1) % 3]);
    reset_bucket_config();
    steps(100);
    bucket_probe();

    // core reset in the middle of a packet
    build_line(rnd_range(0, N - 1), (MAX_COUNT < 100) ? MAX_COUNT : 100, 0);
    commit(-1);
    for (int i = 0; i < 2500 && (cur.size() < 20 || cur.size() > 80); i++) step();
    if (cur.size() < 20 || cur.size() > 80) fail("bench: the long line never started");
    reset_with_access(4 + seed % 3, leads[(seed + 2) % 3]);
    reset_bucket_config();
    traffic_burst(10);
    drain(3000);

    // test mode with ref_clk running and then stopped, then functional traffic again
    test_mode_phase(leads[seed % 3], 1'b1);
    test_mode_phase(leads[seed % 3], 1'b0);
    reset_bucket_config();
    traffic_burst(10);
    steps(100);
    bucket_probe();
    drain(3000);

    // ref resets released at a sweep of phases against clk and the Gray code transfer
    for (int k = 0; k < 6; k++) begin
      real d = phases[(k + seed) % 6] + 0.17 * real'(k);
      traffic_burst(4);
      steps(rnd_range(20, 60));
      ref_reset(d, 40.0 + 0.23 * real'(k) + 0.11 * real'(seed));
      steps(150);
      bucket_probe();
      drain(2000);
    end

    // core resets with a header in flight, at the falling clock edge or just before the rising one
    reset_sweep((seed % 2) ? 0.0 : 0.35, leads[(seed + 1) % 3]);
    final_reads();
  endtask

  // the ISP gives exactly MAX_PACKET credits, the longest packet
  task automatic run_isp_limit();
    max_edges = 9000;
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = (c < 2) ? LONG_LINE + 1 : RING;
    for (int c = 0; c < 2; c++) begin
      cfg_write(c, A_MAXPKT, LONG_LINE + 1);
      cfg_write(c, A_HWM, 10);
      cfg_read(c, A_HWM);
      cfg_read(c, A_MAXPKT);
    end
    wait_sent(300);
    for (int f = 0; f < 4; f++) begin
      for (int c = 0; c < 2; c++) begin
        build_marker(c, T_FS, f);
        commit(c);
        build_line(c, LONG_LINE, 0);
        commit(c);
        build_read(c, A_ISPC);
        commit(c);
        build_line(c, LONG_LINE, 1);
        commit(c);
        build_marker(c, T_FE, f);
        commit(c);
        build_line(c, 0, 2);
        commit(c);
        build_line(c, LONG_LINE, 3);
        commit(c);
      end
      build_line(4, 50, f);
      commit(4);
    end
    drain(6000);
    final_reads();
  endtask

  task automatic run_mixed();
    max_edges = 12000;
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = RING;
    idle_percent = 10;
    isp_idle_percent = 15;
    ref_hold(1'b1);
    set_decimating(2);
    set_decimating(N - 3);
    cfg_write(N - 2, A_MAXPKT, 64);
    cfg_write(N - 1, A_HWM, 40);
    cfg_write(N - 1, A_LOW, 0);
    wait_sent(300);
    ref_hold(1'b0);
    for (int r = 0; r < 10; r++) begin
      for (int i = 0; i < 12; i++) begin
        int c = rnd_range(0, N - 1);
        case (rnd() % 8)
          0: build_marker(c, T_FS, r);
          1: build_marker(c, T_FE, r);
          2: build_read(c, rnd_range(0, 'h28));
          3: build_write(c, A_LOW, rnd_range(0, RING + 12));
          default: begin
            int n = rnd_range(0, (rnd() % 3 == 0 && c != N - 1) ? MAX_COUNT : 30);
            build_line(c, n, i);
            if (n > 4 && rnd() % 4 == 0) flip_user(rnd_range(1, n), rnd_range(0, 31));
          end
        endcase
        commit(c);
      end
      if (r == 4) isp_gap[3] = 10;
      if (r == 7) isp_gap[3] = 0;
      steps(rnd_range(100, 400));
    end
    drain(6000);
    final_reads();
  endtask

  // One passed frame on every context runs well past the saturation of its frame count, from a
  // bucket held exactly at DEPTH, so a count off by a single word shows in BUCKET. The frames are
  // interleaved line by line, so every count saturates while the others are still counting.
  task automatic run_long_frame();
    int n = RING / 2 - 1;
    int lines = (FRAME_COUNT_MAX + 1) / (n + 1) + 3;
    int full = 1000;
    int expected = full - FRAME_COUNT_MAX;
    max_edges = contexts * (FRAME_COUNT_MAX + FRAME_COUNT_MAX / 4) + 100000;
    power_on();
    for (int k = 0; k < contexts; k++) isp_owed[k] = RING;

    // fill to DEPTH, then stop the refill
    for (int c = 0; c < contexts; c++) begin
      cfg_write(c, A_CONTROL, 1);
      bucket_setup(c, 32'h10_0000, full);
      cfg_write(c, A_PASS, 500);
      cfg_write(c, A_DEC, 500);
      cfg_write(c, A_MAXPKT, n + 1);
    end
    wait_sent(300);
    steps(1000);
    for (int c = 0; c < contexts; c++) cfg_write(c, A_RATE, 0);
    wait_sent(100);
    steps(40);
    for (int c = 0; c < contexts; c++) cfg_read(c, A_BUCKET);

    // half-ring lines, so the sender holds the credits for the next while one streams
    for (int c = 0; c < contexts; c++) begin
      build_marker(c, T_FS, 1);
      commit(c);
    end
    for (int l = 0; l < lines; l++)
      for (int c = 0; c < contexts; c++) begin
        while (ops.size() > 0 || cq[c].size() > 4 * (n + 1)) step();
        build_line(c, n, l);
        commit(c);
        if (l == lines / 2) cfg_read(c, A_BUCKET);
      end
    for (int c = 0; c < contexts; c++) begin
      build_marker(c, T_FE, 1);
      commit(c);
    end
    wait_sent(4000 * contexts);
    for (int c = 0; c < contexts; c++) begin
      $display("long frame: %0d line words on context %0d, frame count %0d", lines * (n + 1), c, frame_words[c]);
      if (frames[c][PASS] != 1) fail($sformatf("the long frame of context %0d did not pass", c));
    end

    // the debits, and the next frame start against each
    steps(40);
    answer_ctx.delete();
    answer_value.delete();
    answer_edge.delete();
    for (int c = 0; c < contexts; c++) cfg_read(c, A_BUCKET);
    drain(1000);
    if (answer_value.size() != contexts)
      fail($sformatf("%0d BUCKET answers after the long frames, expected %0d", answer_value.size(), contexts));
    foreach (answer_value[i]) begin
      int c = answer_ctx[i];
      $display("long frame: BUCKET of context %0d after its end %0d, expected %0d", c, answer_value[i], expected);
      if (answer_value[i] != expected)
        fail($sformatf("BUCKET of context %0d after the long frame is %0d, a saturated count gives %0d",
                       c, answer_value[i], expected));
    end
    for (int c = 0; c < contexts; c++) begin
      stream_frame(c, c, 2, 1, 4, 0);
      build_read(c, A_DECISION);
      commit(c);
    end
    drain(1000);
    for (int c = 0; c < contexts; c++)
      if (frames[c][SKIPPED] != 1) fail($sformatf("the frame after the long one of context %0d was not skipped", c));
    final_reads();
  endtask


  // ------------------------------------------------------------------
  // counters through their top bits
  // ------------------------------------------------------------------

  // BAD_BEATS and PARITY_ERRORS of every context run two events past their saturation, and the
  // six wrapping counters of the last context go once round their top.
  localparam int COUNT_ROUND = 'h10001;

  // reads every 4096 counts, on both sides of bit 15 and of the top, and at the end
  function automatic bit count_milestone(int n, int last);
    return (n & 'hfff) == 0 || n == 'h7fff || n == 'hfffe || n == 'hffff || n == last;
  endfunction

  // exact PARITY_ERRORS reads
  function automatic bit parity_milestone(int n);
    return n == 'h7fff || n == 'h8000 || n == 'hfffe || n == 'hffff || n == 'h10000 || n == COUNT_ROUND;
  endfunction

  function automatic int next_milestone(int n, int last);
    int m = n + 1;
    while (!count_milestone(m, last)) m++;
    return m;
  endfunction

  // the queue is kept short, so beats are built only as they are needed
  task automatic stream_room(int where);
    while (ops.size() > 0 || ((where < 0) ? oq.size() : cq[where].size()) > 48) step();
  endtask

  task automatic settle_context(int c);
    while (cq[c].size() > 0 || ops.size() > 0 || cur.size() > 0 || eq[c].size() > 0 || eg_open) step();
    steps(40);
  endtask

  // PARITY_ERRORS is read once the egress is quiet, where its snapshot is exact.
  task automatic check_parity_count(int c, int expected);
    settle_context(c);
    perr_answers.delete();
    build_read(c, A_PERR);
    commit(c);
    settle_context(c);
    if (perr_answers.size() != 1 || perr_answers[0] != expected)
      fail($sformatf("PARITY_ERRORS of context %0d after %0d faulty words: %0d answers, first %0d, expected %0d",
                     c, perr_cum[c], perr_answers.size(), (perr_answers.size() > 0) ? perr_answers[0] : -1, expected));
  endtask

  // A line with a byte fault in every pixel beat adds one to PARITY_ERRORS per beat. Half-ring
  // lines let the sender collect the credits for the next line while the last one streams.
  task automatic count_parity(int c, int last);
    int total = 0;
    while (total < last) begin
      int m = next_milestone(total, last) - total;
      if (m > RING / 2 - 1) m = RING / 2 - 1;
      stream_room(c);
      build_line(c, m, total);
      for (int k = 1; k <= m; k++) flip_user(k, k % 32);
      commit(c);
      total += m;
      if (parity_milestone(total)) check_parity_count(c, saturated(total));
    end
  endtask

  task automatic count_bad();
    for (int i = 1; i <= COUNT_ROUND; i++) begin
      stream_room(-1);
      build_marker(N + i % (DESTS - N), T_FS, i);
      commit(-1, M_FORCE);
      if (count_milestone(i, COUNT_ROUND)) cfg_read(0, A_BAD);
    end
    wait_sent(200);
    if (bad_beats != COUNT_ROUND) fail($sformatf("bench: BAD_BEATS driven to %0d, not %0d", bad_beats, COUNT_ROUND));
  endtask

  task automatic count_passed(int c, int last);
    for (int i = 1; i <= last; i++) begin
      stream_room(c);
      build_marker(c, T_FS, i);
      commit(c);
      if (count_milestone(i, last)) begin
        build_read(c, A_FPASS);
        commit(c);
      end
    end
  endtask

  // A bucket that never leaves zero skips every frame against levels of one, and the lines of a
  // skipped frame are dropped whole, so a line with no pixel beats is one dropped beat.
  task automatic count_skipped(int c, int last);
    build_write(c, A_CONTROL, 1);
    commit(c);
    build_write(c, A_PASS, 1);
    commit(c);
    build_write(c, A_DEC, 1);
    commit(c);
    for (int i = 1; i <= last; i++) begin
      stream_room(c);
      build_marker(c, T_FS, i);
      commit(c);
      build_line(c, 0, i);
      commit(c);
      if (count_milestone(i, last)) begin
        build_read(c, A_FSKIP);
        commit(c);
        build_read(c, A_DROPPED);
        commit(c);
      end
    end
  endtask

  // Every binned pair carries one byte fault, so it adds one to BEATS_MERGED at the ingress and one
  // to PARITY_ERRORS at the egress.
  task automatic count_decimated(int c, int last);
    int pairs = MAX_COUNT / 2;
    int total = 0;
    build_write(c, A_DEC, 0);
    commit(c);
    for (int i = 1; i <= last; i++) begin
      stream_room(c);
      build_marker(c, T_FS, i);
      commit(c);
      if (count_milestone(i, last)) begin
        build_read(c, A_FDEC);
        commit(c);
      end
      if (total < last) begin
        int m = next_milestone(total, last) - total;
        if (m > pairs) m = pairs;
        build_line(c, 2 * m, i);
        for (int k = 1; k < 2 * m; k += 2) flip_user(k, (k / 2) % 32);
        commit(c);
        total += m;
        if (count_milestone(total, last)) begin
          build_read(c, A_MERGED);
          commit(c);
        end
        if (parity_milestone(total)) check_parity_count(c, saturated(total));
      end
    end
  endtask

  // A frame is buffered only while the ISP is behind, so the ring is kept above a LOW_WATERMARK of
  // zero. The ISP stops until the context's credits are spent and a backlog has built up, and then
  // returns one credit for each beat sent, which holds the backlog steady.
  task automatic count_buffered(int c, int last);
    build_write(c, A_PASS, 0);
    commit(c);
    build_write(c, A_LOW, 0);
    commit(c);
    settle_context(c);
    isp_paused[c] = 1'b1;
    while (ingest_cum[c] - sent_cum[c] < RING / 4) begin
      stream_room(c);
      build_read(c, A_CONTROL);
      commit(c);
      step();
    end
    for (int i = 1; i <= last; i++) begin
      stream_room(c);
      if (isp_paused[c] && ingest_cum[c] - sent_cum[c] > RING / 2) isp_paused[c] = 1'b0;
      build_marker(c, T_FS, i);
      commit(c);
      if (count_milestone(i, last)) begin
        build_read(c, A_FBUF);
        commit(c);
      end
    end
    isp_paused[c] = 1'b0;
    settle_context(c);
  endtask

  // Core reset with BAD_BEATS and every PARITY_ERRORS saturated. rst_n falls after the first edge
  // that samples a beat charged to nothing while a faulty word of context 0 leaves the egress, so
  // both counters have an event in flight. The beat at the accept edge finds no credit yet, so
  // BAD_BEATS must read 1 at the first read that can follow it.
  task automatic reset_saturated(real lead);
    int c = 0;
    int n = 0;
    int bad;
    bit caught = 1'b0;
    drain(4000);
    steps(20);
    build_line(c, 40, 0);
    for (int k = 1; k <= 40; k++) flip_user(k, k % 32);
    commit(-1);
    for (int i = 0; i < 40; i++) begin
      build_marker(N + i % (DESTS - N), T_FS, i);
      commit(-1, M_FORCE);
    end
    while (!caught && n < 2000) begin
      bad = bad_beats;
      step();
      n++;
      caught = bad_beats > bad && m_valid && int'(m_dest) == c && (parity_of(m_data) ^ m_user) != 0;
    end
    if (!caught) fail("bench: no edge with a faulty egress word and a beat charged to nothing");
    $display("counters: core reset after edge %0d, BAD_BEATS driven to %0d, PARITY_ERRORS of context %0d to %0d",
             edge_count, bad_beats, c, perr_cum[c]);

    for (int d = 0; d < contexts; d++) cq[d].delete();
    oq.delete();
    in_tag_first[7] = -1;
    build_marker(c, T_FS, 0);
    commit(-1, M_FORCE, 7);
    core_reset(4, lead, -1);
    for (int d = 0; d < contexts; d++) begin
      isp_auto[d] = 1'b1;
      isp_owed[d] = RING;
    end
    steps(4);
    if (in_tag_first[7] != accept_edge || bad_beats != 1)
      fail($sformatf("bench: the beat at accept edge %0d came at edge %0d and left BAD_BEATS at %0d",
                     accept_edge, in_tag_first[7], bad_beats));

    // every register at its reset value but BAD_BEATS, then one fault on context 0
    read_all_registers();
    drain(4000);
    check_parity_count(c, 0);
    build_line(c, 3, 1);
    flip_user(2, 9);
    commit(c);
    check_parity_count(c, 1);
  endtask

  task automatic run_counters();
    int start;
    max_edges = (N + 10) * COUNT_ROUND;
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = 3 * RING;
    start = edge_count;
    count_bad();
    for (int c = 0; c < contexts; c++) begin
      bit wraps = c == N - 1;
      int last = wraps ? COUNT_ROUND : 0;
      if (wraps) begin
        count_passed(c, last);
        count_skipped(c, last);
        count_decimated(c, last);
        count_buffered(c, last);
      end else count_parity(c, COUNT_ROUND);
      $display("counters: context %0d at edge %0d: passed %0d, buffered %0d, decimated %0d, skipped %0d, dropped %0d, merged %0d, parity errors %0d",
               c, edge_count, frames[c][PASS], frames[c][BUFFERED], frames[c][DECIMATED], frames[c][SKIPPED],
               dropped[c], merged[c], perr_cum[c]);
      if (frames[c][PASS] != last || frames[c][BUFFERED] != last || frames[c][DECIMATED] != last ||
          frames[c][SKIPPED] != last || dropped[c] != last || merged[c] != last || perr_cum[c] != COUNT_ROUND)
        fail($sformatf("bench: the counters of context %0d were not all driven to their targets", c));
    end
    reset_saturated(0.3);
    $display("FIGURE counter_cycles %0d", edge_count - start);
    final_reads();
  endtask

  // ------------------------------------------------------------------
  // egress turns
  // ------------------------------------------------------------------

  // detailed messages per check, then a count
  localparam int TURN_REPORTS = 8;

  // packets on m_axis as the ports show them: header edge, context, beats, tlast edge
  bit mon_on = 1'b0;
  bit mon_open = 1'b0;
  int mon_start [$];
  int mon_ctx [$];
  int mon_beats [$];
  int mon_end [$];
  // the packet's number, and when it ended, the same context's next packet (-1 if none was in the
  // ring) and the egress credits that context held, FOLLOW_CREDIT_LAG edges before the end, less
  // every beat sent up to the end
  int mon_pkt [$];
  int mon_head_in [$];
  int mon_next_pkt [$];
  int mon_next_have [$];
  localparam int FOLLOW_CREDIT_LAG = 8;

  // round robin of complete packets, checked at every header while turn_on is set
  bit turn_on = 1'b0;
  int turn_misses = 0;
  int turn_missed_trials = 0;
  int turn_missed_last = -1;
  int turn_contested = 0;
  int turn_ctx = -1;
  int turn_edge = -1;
  int turn_trial = -1;

  function automatic void mon_clear();
    mon_start.delete();
    mon_ctx.delete();
    mon_beats.delete();
    mon_end.delete();
    mon_pkt.delete();
    mon_head_in.delete();
    mon_next_pkt.delete();
    mon_next_have.delete();
  endfunction

  // Complete packets of eligible contexts are served round robin (FRC interface, Egress). Context x
  // is passed over when the egress starts context c after context p, x comes before c in turn after
  // p, and x's next packet was whole in the ring with MAX_PACKET credits in hand RIVAL_WAIT edges
  // before p's header left.
  task automatic check_turn(int t, int c);
    int p = turn_ctx;
    int tp = turn_edge;
    turn_ctx = c;
    turn_edge = t;
    if (p < 0 || c >= N) return;
    for (int x = 0; x < contexts; x++)
      if (x != c && eq[x].size() > 0 && eq[x][0].head && done_edge(eq[x][0].pkt) <= tp - RIVAL_WAIT) begin
        turn_contested++;
        break;
      end
    for (int k = 1; k <= N; k++) begin
      int x = (p + k) % N;
      int have;
      if (x == c) break;
      if (eq[x].size() == 0 || !eq[x][0].head || done_edge(eq[x][0].pkt) > tp - RIVAL_WAIT) continue;
      have = isp_at(x, tp - RIVAL_WAIT) - sent_cum[x] - READ_AHEAD;
      if (have < mp_max(x)) continue;
      turn_misses++;
      if (turn_missed_last != turn_trial) turn_missed_trials++;
      turn_missed_last = turn_trial;
      if (turn_misses <= TURN_REPORTS)
        fail($sformatf("stall_turn trial %0d: after context %0d at edge %0d the egress started context %0d at edge %0d, but context %0d comes first in turn with a complete packet since edge %0d and %0d credits",
                       turn_trial, p, tp, c, t, x, done_edge(eq[x][0].pkt), have));
      return;
    end
  endtask

  task automatic watch_egress();
    int t = edge_count;
    int c = int'(m_dest);
    int i;
    if (in_reset || !m_valid) return;
    if (!mon_open) begin
      if (turn_on) check_turn(t, c);
      if (mon_on) begin
        mon_start.push_back(t);
        mon_ctx.push_back(c);
        mon_beats.push_back(0);
        mon_end.push_back(-1);
        mon_pkt.push_back(start_pkt);
        mon_head_in.push_back(start_ingest);
        mon_next_pkt.push_back(-1);
        mon_next_have.push_back(0);
      end
    end
    i = mon_start.size() - 1;
    if (mon_on && i >= 0 && mon_end[i] < 0) begin
      mon_beats[i] = mon_beats[i] + 1;
      if (m_last) begin
        mon_end[i] = t;
        if (c < N && eq[c].size() > 0 && eq[c][0].head) mon_next_pkt[i] = eq[c][0].pkt;
        if (c < N) mon_next_have[i] = isp_at(c, t - FOLLOW_CREDIT_LAG) - sent_cum[c];
      end
    end
    mon_open = !m_last;
  endtask

  always @(edge_done) watch_egress();

  function automatic bit mon_ended(int c);
    for (int i = 0; i < mon_start.size(); i++) if (mon_ctx[i] == c && mon_end[i] >= 0) return 1'b1;
    return 1'b0;
  endfunction

  // without the credit top-up of drain
  task automatic settle_egress(int limit);
    int n = 0;
    while (!(sender_idle() && egress_idle()) && n < limit) begin
      step();
      n++;
    end
    if (!(sender_idle() && egress_idle())) fail($sformatf("bench: egress not idle after %0d cycles", limit));
  endtask

  task automatic hold_credits(int c, int count);
    isp_auto[c] = 1'b0;
    isp_owed[c] = count - (isp_cum[c] - sent_cum[c]);
    if (isp_owed[c] < 0) fail($sformatf("bench: context %0d holds %0d egress credits, more than %0d", c, isp_cum[c] - sent_cum[c], count));
    while (isp_owed[c] > 0) step();
  endtask

  function automatic string count_of(int n, string what);
    string text = $sformatf("%0d %s", n, what);
    if (n != 1) text = {text, "s"};
    return text;
  endfunction

  // packet i of the monitor, for messages
  function automatic string mon_text(int i);
    return $sformatf("context %0d, %s at edges %0d..%0d", mon_ctx[i], count_of(mon_beats[i], "beat"), mon_start[i], mon_end[i]);
  endfunction

  // idle cycles before packet i
  function automatic int mon_idle(int i);
    return mon_start[i] - mon_end[i - 1] - 1;
  endfunction

  // Up to two idle cycles after a packet of one or two beats, none after a longer one (Egress).
  task automatic check_gap(string name, int i);
    int limit = (mon_beats[i - 1] <= 2) ? 2 : 0;
    if (mon_idle(i) > limit)
      fail($sformatf("egress_turn %s: %s on m_axis between packet %0d (%s) and packet %0d (%s), at most %0d",
                     name, count_of(mon_idle(i), "idle cycle"), i - 1, mon_text(i - 1), i, mon_text(i), limit));
  endtask

  // Case A: context 3 holds two complete packets, the first of first_beats beats, and becomes
  // eligible while a line of context 2 is on the egress. A line of context 0 arrives from the same
  // time, one pixel beat every fourth edge. After the first packet of context 3 its complete line
  // goes before the arriving line (FRC interface, Egress: complete packets first).
  task automatic complete_after_own(int first_beats);
    int a = 3;
    int b = 2;
    int s = 0;
    int n = 0;
    string name = $sformatf("case A (first packet of %s)", count_of(first_beats, "beat"));
    for (int t = 5; t < 8; t++) begin
      in_tag_first[t] = -1;
      in_tag_last[t] = -1;
    end

    // context 3 one egress credit short of MAX_PACKET, context 2 without credits
    if (max_packet[a] != RING) begin
      cfg_write(a, A_MAXPKT, RING);
      wait_sent(100);
      steps(CONFIG_SETTLE);
    end
    hold_credits(a, RING - 1);
    hold_credits(b, 0);
    if (first_beats == 1) build_marker(a, T_FS, first_beats);
    else build_line(a, first_beats - 1, 1);
    commit(-1);
    build_line(a, 1, 2);
    commit(-1, M_CREDIT, 6);
    build_line(b, 51, 3);
    commit(-1);
    wait_sent(500);
    steps(20);
    if (eq[a].size() != first_beats + 2 || eq[b].size() != 52 || eg_open)
      fail($sformatf("bench: %s: the packets of contexts %0d and %0d did not wait in their rings", name, a, b));

    // the line of context 2 takes the egress, then context 3 becomes eligible and context 0 starts
    mon_clear();
    mon_on = 1'b1;
    isp_owed[b] = 52;
    wait_started(b, 300);
    cfg_write(a, A_MAXPKT, (first_beats > 2) ? first_beats : 3);
    build_line(s, 35, 4);
    for (int k = 1; k <= 35; k++) set_beat_gap(k, 3);
    commit(-1, M_CREDIT, 5);
    while (!mon_ended(s) && n < 1000) begin
      step();
      n++;
    end
    steps(2);
    mon_on = 1'b0;
    settle_egress(500);

    if (mon_start.size() < 4) begin
      fail($sformatf("egress_turn %s: %0d packets left the egress, 4 expected", name, mon_start.size()));
      for (int i = 0; i < mon_start.size(); i++) $display("  packet %0d: %s", i, mon_text(i));
      return;
    end
    if (mon_ctx[0] != b || mon_ctx[1] != a || mon_beats[1] != first_beats) begin
      fail($sformatf("bench: %s not set up: packets %s, then %s", name, mon_text(0), mon_text(1)));
      return;
    end
    // the line of context 0 was still arriving when the first packet of context 3 ended
    if (in_tag_first[5] + 8 >= mon_end[0] || in_tag_last[5] <= mon_end[1])
      fail($sformatf("bench: %s not set up: line of context %0d sampled at edges %0d..%0d", name, s, in_tag_first[5], in_tag_last[5]));
    if (mon_ctx[2] != a)
      fail($sformatf("egress_turn %s: after %s the egress started the arriving line of context %0d at edge %0d (its tlast sampled at edge %0d) while the complete line of context %0d (sampled by edge %0d) waited",
                     name, mon_text(1), mon_ctx[2], mon_start[2], in_tag_last[5], a, in_tag_last[6]));
    else if (mon_ctx[3] != s || mon_beats[2] != 2)
      fail($sformatf("egress_turn %s: packet 2 (%s) and packet 3 (%s) out of order", name, mon_text(2), mon_text(3)));
    else
      for (int i = 1; i < 4; i++) check_gap(name, i);
    $display("egress_turn %s: %s; %s; %s; %s", name, mon_text(0), mon_text(1), mon_text(2), mon_text(3));
  endtask

  // Case B: context N-1 alone has complete lines queued, MAX_PACKET covering the longest of the
  // batch, ALONE_CREDITS egress credits, and the ISP returns one credit for each beat sent. A line
  // of 3 beats closes each batch, so that every length from 3 to 60 beats is followed by another
  // line. No idle cycle is allowed between them. ALONE_CREDITS is below 4R at every size, 20 above
  // the longest line.
  localparam int ALONE_CREDITS = 80;
  int alone_turns = 0;
  int alone_misses = 0;

  task automatic alone_batch(int lengths [$]);
    int c = N - 1;
    int total = 0;
    int mp = 3;
    int n = 0;
    string name;
    foreach (lengths[i]) begin
      total += lengths[i];
      if (lengths[i] > mp) mp = lengths[i];
    end
    name = $sformatf("case B (MAX_PACKET %0d)", mp);

    // held by a MAX_PACKET above its credits while the lines are written
    cfg_write(c, A_MAXPKT, RING);
    wait_sent(100);
    steps(CONFIG_SETTLE);
    hold_credits(c, ALONE_CREDITS);
    foreach (lengths[i]) begin
      build_line(c, lengths[i] - 1, i);
      commit(-1);
    end
    wait_sent(400);
    steps(20);
    if (eq[c].size() != total || eg_open)
      fail($sformatf("bench: %s: the lines of context %0d did not wait in its ring", name, c));

    mon_clear();
    mon_on = 1'b1;
    isp_auto[c] = 1'b1;
    cfg_write(c, A_MAXPKT, mp);
    while (!(egress_idle() && sender_idle()) && n < 4 * RING) begin
      step();
      n++;
    end
    steps(2);
    mon_on = 1'b0;
    if (mon_start.size() != lengths.size()) begin
      fail($sformatf("egress_turn %s: %0d packets left the egress, %0d expected", name, mon_start.size(), lengths.size()));
      return;
    end
    for (int i = 0; i < lengths.size(); i++)
      if (mon_ctx[i] != c || mon_beats[i] != lengths[i])
        fail($sformatf("egress_turn %s: packet %0d is %s, expected %0d beats of context %0d", name, i, mon_text(i), lengths[i], c));
    for (int i = 1; i < lengths.size(); i++) begin
      alone_turns++;
      if (mon_idle(i) == 0) continue;
      alone_misses++;
      if (alone_misses <= TURN_REPORTS)
        fail($sformatf("egress_turn %s: %s on m_axis after the %0d-beat line of context %0d at edges %0d..%0d, before the next header (%0d beats) at edge %0d",
                       name, count_of(mon_idle(i), "idle cycle"), mon_beats[i - 1], c, mon_start[i - 1], mon_end[i - 1],
                       mon_beats[i], mon_start[i]));
    end
  endtask

  task automatic alone_lines();
    int batch [$];
    int total = 0;
    int mp = 3;
    for (int k = 0; k < 58; k++) begin
      // every length from 3 to 60 beats once, long and short ones mixed
      int len = 3 + (k * 23) % 58;
      int m = (len > mp) ? len : mp;
      if (batch.size() > 0 && total + len + 3 > RING - 8) begin
        batch.push_back(3);
        alone_batch(batch);
        batch.delete();
        total = 0;
        mp = 3;
        m = len;
      end
      batch.push_back(len);
      total += len;
      mp = m;
    end
    batch.push_back(3);
    alone_batch(batch);
    $display("egress_turn case B: idle cycles after %0d of %0d lines", alone_misses, alone_turns);
    if (alone_misses > TURN_REPORTS)
      fail($sformatf("egress_turn case B: idle cycles after %0d of %0d lines, the first %0d reported above",
                     alone_misses, alone_turns, TURN_REPORTS));
  endtask

  task automatic run_egress_turn();
    int first [4] = '{1, 2, 3, 9};
    max_edges = 20000;
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = (c == 2 || c == 3 || c == N - 1) ? 0 : RING;
    while (!all_credits_returned()) step();
    cfg_write(2, A_MAXPKT, 52);
    wait_sent(100);
    steps(CONFIG_SETTLE);
    foreach (first[i]) complete_after_own(first[i]);
    settle_egress(500);
    alone_lines();
    for (int c = 0; c < contexts; c++) isp_auto[c] = 1'b1;
    drain(2000);
  endtask

  // Every context holds 2 x 4R egress credits and the ISP returns one for each beat sent. Reads
  // bring the next word of every ring into bank b, and rounds of reads of contexts 0 to N-1, one a
  // cycle, then write bank b in N consecutive cycles, the next round bank b+1, and so on, while the
  // egress reads the backlogs from staggered pointers and meets the bursts with its read-ahead.
  task automatic turn_rounds(int b, int extra, int rounds, int pause);
    int waited;
    in_tag_first[6] = -1;
    in_tag_last[6] = -1;
    for (int c = 0; c < contexts; c++) begin
      int k = (b - next_bank(c) + 4) % 4 + 4 * ((extra >> (2 * (c % 8))) & 3);
      for (int i = 0; i < k; i++) cfg_read(c, A_MAXPKT);
    end
    wait_sent(1000);
    for (waited = 0; waited < 400; waited++) begin
      bit ready = 1'b1;
      for (int c = 0; c < contexts; c++) if (held[c] < rounds) ready = 1'b0;
      if (ready) break;
      step();
    end
    steps(pause);
    for (int c = 0; c < contexts; c++)
      if (next_bank(c) != b) fail($sformatf("bench: context %0d does not write bank %0d next", c, b));
    for (int r = 0; r < rounds; r++)
      for (int c = 0; c < contexts; c++) begin
        build_read(c, A_CONTROL);
        commit(-1, M_CREDIT, 6);
      end
    wait_sent(1000);
    if (in_tag_last[6] - in_tag_first[6] != rounds * N - 1)
      fail($sformatf("bench: the rounds took edges %0d..%0d, not %0d in a row", in_tag_first[6], in_tag_last[6], rounds * N));
    for (waited = 0; waited < 4000 && !egress_idle(); waited++) step();
  endtask

  // Backlog patterns and pauses before the rounds, each with the rounds on every bank. Context c
  // takes four times the two-bit field c mod 8 of the pattern in reads beyond those that bring it
  // to bank b, so the egress reads the backlogs from different banks when the rounds begin.
  task automatic run_stall_turn();
    int trial = 0;
    int extras [$] = '{1899, 1899, 1903, 1000, 2730, 228};
    int pauses [$] = '{3, 18, 5, 2, 14, 2};
    max_edges = 40000;
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = 2 * RING;
    while (!all_credits_returned()) step();
    // Each of the three reads of a one-word packet may wait a cycle behind a full queue, on top of
    // the two idle cycles that the packet costs anyway.
    stall_limit = STALL_LIMIT + 3;
    turn_on = 1'b1;
    foreach (extras[i])
      for (int b = 0; b < 4; b++) begin
        turn_trial = trial++;
        turn_rounds(b, extras[i], 8, pauses[i]);
      end
    turn_on = 1'b0;
    stall_limit = STALL_LIMIT;
    drain(3000);
    $display("stall_turn: %0d trials, %0d starts with another complete packet waiting, %0d contexts passed over in %0d trials",
             trial, turn_contested, turn_misses, turn_missed_trials);
    if (turn_contested < trial * N)
      fail($sformatf("bench: %0d starts with another complete packet waiting, fewer than %0d", turn_contested, trial * N));
    if (turn_misses > TURN_REPORTS)
      fail($sformatf("stall_turn: %0d contexts passed over in %0d of %0d trials, the first %0d reported above",
                     turn_misses, turn_missed_trials, trial, TURN_REPORTS));
  endtask

  // ------------------------------------------------------------------
  // follow-on turns of the context on the egress
  // ------------------------------------------------------------------

  // The context on the egress takes part with its next packet while its current one ends, and
  // complete packets go before one still arriving (FRC interface, Egress). When monitor packet i
  // ended, its context's next packet had been complete for RIVAL_WAIT edges and the credits left
  // covered mp, so the next start must be that packet, or another context's complete one.
  function automatic bit follow_due(int i, int mp);
    return mon_next_pkt[i] >= 0 && done_edge(mon_next_pkt[i]) <= mon_end[i] - RIVAL_WAIT && mon_next_have[i] >= mp;
  endfunction

  // packet i of the monitor was still arriving START_LEAD edges before its header left
  function automatic bit mon_arriving(int i);
    return done_edge(mon_pkt[i]) > mon_start[i] - START_LEAD;
  endfunction

  function automatic string done_text(int p);
    if (done_edge(p) >= (1 << 30)) return "not yet sampled";
    return $sformatf("sampled at edge %0d", done_edge(p));
  endfunction

  // Packet i must follow packet i-1 as the rule above says. ok is cleared when it does not.
  task automatic follow_check(string run, string name, int i, int mp, output bit ok);
    int a = mon_ctx[i - 1];
    int later = -1;
    string left = "had not left when the run ended";
    ok = 1'b1;
    if (!follow_due(i - 1, mp) || mon_ctx[i] == a || !mon_arriving(i)) return;
    ok = 1'b0;
    for (int j = i + 1; j < mon_start.size() && later < 0; j++) if (mon_pkt[j] == mon_next_pkt[i - 1]) later = j;
    if (later >= 0) left = $sformatf("left only as packet %0d, header on m_axis after edge %0d", later, mon_start[later]);
    fail($sformatf("%s %s: after packet %0d (%s) the egress started packet %0d, the still arriving line of context %0d (header on m_axis after edge %0d, its last beat %s), while the next packet of context %0d, complete since its last beat was sampled at edge %0d, held %0d egress credits against MAX_PACKET %0d and %s; the context on the egress takes part with its next packet while its current one ends, and a packet still arriving starts in cut-through only when no complete one waits (FRC interface, Egress)",
                   run, name, i - 1, mon_text(i - 1), i, mon_ctx[i], mon_start[i], done_text(mon_pkt[i]), a,
                   done_edge(mon_next_pkt[i - 1]), mon_next_have[i - 1], mp, left));
  endtask

  function automatic string cost_rule(int beats);
    if (beats <= 2) return "a packet of one or two beats costs the egress up to two idle cycles";
    return "a packet of three or more beats costs the egress none";
  endfunction

  // Up to two idle cycles after a packet of one or two beats, none after a longer one (Egress).
  // Checked where packet i's header was sampled early enough to leave in cut-through (8 cycles,
  // FRC interface, Latency) right after those idle cycles.
  task automatic turn_gap(string run, string name, int i);
    int limit = (mon_beats[i - 1] <= 2) ? 2 : 0;
    if (mon_head_in[i] + 8 > mon_end[i - 1] + 1 + limit) return;
    if (mon_idle(i) > limit)
      fail($sformatf("%s %s: %s on m_axis between packet %0d (%s) and packet %0d (%s, header sampled at edge %0d), at most %0d: %s (FRC interface, Egress)",
                     run, name, count_of(mon_idle(i), "idle cycle"), i - 1, mon_text(i - 1), i, mon_text(i), mon_head_in[i],
                     limit, cost_rule(mon_beats[i - 1])));
  endtask

  task automatic list_packets(string run, string name);
    for (int i = 0; i < mon_start.size(); i++) $display("%s %s: packet %0d: %s", run, name, i, mon_text(i));
  endtask

  // wait until the sender and the egress are idle, giving context a `topup` egress credits once
  // context s has sent a whole packet
  task automatic follow_settle(int a, int topup, int s, int limit);
    int n = 0;
    bit given = topup <= 0;
    while (!(sender_idle() && egress_idle()) && n < limit) begin
      if (!given && mon_ended(s)) begin
        isp_owed[a] += topup;
        given = 1'b1;
      end
      step();
      n++;
    end
    steps(2);
    mon_on = 1'b0;
    if (!(sender_idle() && egress_idle())) fail($sformatf("bench: egress not idle after %0d cycles", limit));
  endtask

  // credit_turn: context CT_A holds a frame start and a complete line of 20 pixel beats, held by
  // a MAX_PACKET of 4R. A write of MAX_PACKET CT_MP releases them, and a line of context CT_S, 22
  // pixel beats one every fourth edge, starts right after the write. After the one-beat frame
  // start CT_A holds CT_MP + extra credits: with extra >= 0 its line must follow at once, ahead of
  // the arriving line; with extra = -1 it must wait for a credit, and the arriving line goes.
  localparam int CT_A = 4;
  localparam int CT_S = 1;
  localparam int CT_MP = 21;
  localparam int CT_SLOW_MP = 23;
  int ct_contested [4] = '{0, 0, 0, 0};
  int ct_first [4] = '{0, 0, 0, 0};

  function automatic string extra_text(int extra);
    if (extra == 0) return "exactly MAX_PACKET";
    if (extra > 0) return $sformatf("MAX_PACKET + %0d", extra);
    return $sformatf("MAX_PACKET - %0d", -extra);
  endfunction

  task automatic credit_turn_case(int extra, int delay);
    int a = CT_A;
    int s = CT_S;
    int left = CT_MP + extra;
    bit contested;
    string name = $sformatf("(context %0d: %0d egress credits after its frame start, %s for MAX_PACKET %0d; header of context %0d sampled %s after the write)",
                            a, left, extra_text(extra), CT_MP, s, count_of(delay + 1, "edge"));
    for (int t = 5; t < 8; t++) begin
      in_tag_first[t] = -1;
      in_tag_last[t] = -1;
    end

    // the frame start and the line wait in the ring of context CT_A
    if (max_packet[a] != RING) begin
      cfg_write(a, A_MAXPKT, RING);
      wait_sent(100);
      steps(CONFIG_SETTLE);
    end
    hold_credits(a, left + 1);
    build_marker(a, T_FS, 1);
    commit(-1, M_CREDIT, 6);
    build_line(a, 20, 1);
    commit(-1, M_CREDIT, 6);
    wait_sent(300);
    steps(20);
    if (eq[a].size() != 22 || eg_open)
      fail($sformatf("bench: credit_turn %s: the packets of context %0d did not wait in its ring", name, a));

    mon_clear();
    mon_on = 1'b1;
    build_write(a, A_MAXPKT, CT_MP);
    commit(-1, M_CREDIT, 7);
    build_line(s, 22, 2);
    set_beat_gap(0, delay);
    for (int k = 1; k <= 22; k++) set_beat_gap(k, 3);
    commit(-1, M_CREDIT, 5);
    follow_settle(a, (extra < 0) ? -extra : 0, s, 800);

    if (mon_start.size() != 3) begin
      fail($sformatf("credit_turn %s: %0d packets left the egress, 3 expected", name, mon_start.size()));
      list_packets("credit_turn", name);
      return;
    end
    if (mon_ctx[0] != a) begin
      // The write loads a few edges after it is sampled, so the arriving line may be chosen first.
      $display("credit_turn %s: no contest, the arriving line went first: %s; %s; %s", name, mon_text(0), mon_text(1), mon_text(2));
      return;
    end
    if (mon_beats[0] != 1 || in_tag_last[5] <= mon_end[0] + 8) begin
      fail($sformatf("bench: credit_turn %s not set up: %s, line of context %0d sampled at edges %0d..%0d",
                     name, mon_text(0), s, in_tag_first[5], in_tag_last[5]));
      return;
    end
    ct_first[extra + 1]++;
    // The arriving header could have been on m_axis within the two idle cycles the frame start costs.
    contested = in_tag_first[5] + 8 <= mon_end[0] + 3;
    if (contested) ct_contested[extra + 1]++;
    if (extra >= 0) begin
      // The frame start left with fewer credits than 4R, so MAX_PACKET CT_MP had loaded.
      bit ok;
      if (!follow_due(0, CT_MP))
        fail($sformatf("bench: credit_turn %s not set up: the line of context %0d complete at edge %0d, %0d credits after the frame start",
                       name, a, done_edge(mon_next_pkt[0]), mon_next_have[0]));
      else follow_check("credit_turn", name, 1, CT_MP, ok);
      if (follow_due(0, CT_MP) && ok) begin
        if (mon_ctx[1] != a || mon_beats[1] != 21 || mon_ctx[2] != s)
          fail($sformatf("credit_turn %s: packets out of order: %s; %s; %s, expected context %0d's line after its frame start, then context %0d's",
                         name, mon_text(0), mon_text(1), mon_text(2), a, s));
        else begin
          turn_gap("credit_turn", name, 1);
          turn_gap("credit_turn", name, 2);
        end
      end
    end else begin
      // Without MAX_PACKET credits the complete line is not eligible (Egress), so it must not follow on.
      if (mon_ctx[1] == a)
        fail($sformatf("credit_turn %s: after %s the egress started %s holding %0d credits, MAX_PACKET %0d",
                       name, mon_text(0), mon_text(1), mon_next_have[0], CT_MP));
      else if (mon_ctx[2] != a || mon_beats[2] != 21)
        fail($sformatf("credit_turn %s: packets out of order: %s; %s; %s", name, mon_text(0), mon_text(1), mon_text(2)));
      else turn_gap("credit_turn", name, 1);
    end
    if (contested)
      $display("credit_turn %s: write sampled at edge %0d, header of context %0d at edge %0d: %s; %s; %s", name, in_tag_first[7],
               s, in_tag_first[5], mon_text(0), mon_text(1), mon_text(2));
    else
      $display("credit_turn %s: write sampled at edge %0d, header of context %0d at edge %0d, too late to compete: %s; %s; %s", name,
               in_tag_first[7], s, in_tag_first[5], mon_text(0), mon_text(1), mon_text(2));
  endtask

  task automatic run_credit_turn();
    int extras [4] = '{1, 0, -1, 2};
    int delays [4] = '{0, 1, 2, 3};
    max_edges = 20000;
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = (c == CT_A) ? 0 : RING;
    while (!all_credits_returned()) step();
    cfg_write(CT_S, A_MAXPKT, CT_SLOW_MP);
    wait_sent(100);
    steps(CONFIG_SETTLE);
    foreach (extras[i])
      foreach (delays[j]) credit_turn_case(extras[i], delays[j]);
    foreach (extras[i]) begin
      $display("credit_turn: %s: frame start first in %0d of %0d cases, %0d of them with the arriving header in time to compete",
               extra_text(extras[i]), ct_first[extras[i] + 1], $size(delays), ct_contested[extras[i] + 1]);
      if (ct_contested[extras[i] + 1] == 0)
        fail($sformatf("bench: credit_turn: no case with %s credits after the frame start had the arriving header in time to compete",
                       extra_text(extras[i])));
    end
    for (int c = 0; c < contexts; c++) isp_auto[c] = 1'b1;
    drain(2000);
  endtask

  // early_turn: context ET_A holds a complete line of 40 pixel beats and ET_CREDITS egress
  // credits, held by a MAX_PACKET of 4R. A write of MAX_PACKET ET_MP releases the line, and a
  // complete line of one pixel beat and a line that ends early on its first pixel beat follow it
  // into the ring. Then a line of context ET_S, 36 pixel beats one every fourth edge, arrives. Both
  // short lines of ET_A are complete with their credits long before the long one ends, so they
  // must follow it, and the arriving line go last.
  localparam int ET_A = 4;
  localparam int ET_S = 3;
  localparam int ET_MP = 41;
  localparam int ET_SLOW_MP = 37;
  localparam int ET_CREDITS = 86;

  task automatic run_early_turn();
    int a = ET_A;
    int s = ET_S;
    // At N = 12 (4R = 84) ET_CREDITS would release the line under MAX_PACKET 4R, so the last
    // credits come with the write, long before the line ends.
    int first = (ET_CREDITS < RING) ? ET_CREDITS : RING - 1;
    string name = $sformatf("(context %0d: a 41-beat line with %0d credits, MAX_PACKET %0d, then a 2-beat line and a line ended early at its first pixel beat)",
                            a, ET_CREDITS, ET_MP);
    max_edges = 6000;
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = (c == a) ? 0 : RING;
    while (!all_credits_returned()) step();
    cfg_write(s, A_MAXPKT, ET_SLOW_MP);
    wait_sent(100);
    steps(CONFIG_SETTLE);
    for (int t = 4; t < 8; t++) begin
      in_tag_first[t] = -1;
      in_tag_last[t] = -1;
    end
    hold_credits(a, first);
    build_line(a, 40, 1);
    commit(-1);
    wait_sent(300);
    steps(20);
    if (eq[a].size() != 41 || eg_open)
      fail($sformatf("bench: early_turn: the line of context %0d did not wait in its ring", a));

    mon_clear();
    mon_on = 1'b1;
    isp_owed[a] += ET_CREDITS - first;
    build_write(a, A_MAXPKT, ET_MP);
    commit(-1, M_CREDIT, 7);
    build_line(a, 1, 2);
    commit(-1, M_CREDIT, 6);
    build_line(a, 2, 3);
    cut_at(1);
    commit(-1, M_CREDIT, 4);
    build_line(s, 36, 4);
    for (int k = 1; k <= 36; k++) set_beat_gap(k, 3);
    commit(-1, M_CREDIT, 5);
    follow_settle(a, 0, s, 1000);

    if (mon_start.size() != 4) begin
      fail($sformatf("early_turn %s: %0d packets left the egress, 4 expected", name, mon_start.size()));
      list_packets("early_turn", name);
    end else if (mon_ctx[0] != a || mon_beats[0] != 41 || !awaiting_seen(a)) begin
      fail($sformatf("bench: early_turn %s not set up: %s first", name, mon_text(0)));
    end else if (in_tag_first[5] + 8 > mon_end[0] || in_tag_last[5] <= mon_end[0] + 8) begin
      fail($sformatf("bench: early_turn %s not set up: line of context %0d sampled at edges %0d..%0d, the long line ended at edge %0d",
                     name, s, in_tag_first[5], in_tag_last[5], mon_end[0]));
    end else begin
      bit ok = 1'b1;
      for (int i = 1; i < 3 && ok; i++) begin
        if (!follow_due(i - 1, ET_MP))
          fail($sformatf("bench: early_turn %s not set up: after %s the next packet of context %0d was complete at edge %0d with %0d credits",
                         name, mon_text(i - 1), a, done_edge(mon_next_pkt[i - 1]), mon_next_have[i - 1]));
        follow_check("early_turn", name, i, ET_MP, ok);
      end
      if (ok) begin
        if (mon_ctx[1] != a || mon_beats[1] != 2 || mon_ctx[2] != a || mon_beats[2] != 2 || mon_ctx[3] != s)
          fail($sformatf("early_turn %s: packets out of order: %s; %s; %s; %s, expected the two short lines of context %0d after its long one, then context %0d's line",
                         name, mon_text(0), mon_text(1), mon_text(2), mon_text(3), a, s));
        else
          for (int i = 1; i < 4; i++) turn_gap("early_turn", name, i);
      end
    end
    if (mon_start.size() == 4)
      $display("early_turn: write sampled at edge %0d, early end at edge %0d: %s; %s; %s; %s", in_tag_first[7], in_tag_last[4],
               mon_text(0), mon_text(1), mon_text(2), mon_text(3));
    for (int c = 0; c < contexts; c++) isp_auto[c] = 1'b1;
    drain(2000);
  endtask

  // the early end of the cut line was recorded (its tlast word was expected on the egress)
  function automatic bit awaiting_seen(int c);
    return in_tag_last[4] > in_tag_first[4] && await_clear[c] > in_tag_last[4];
  endfunction

  // follow_on: context FO_CTX alone streams lines of 1 to 7 beats (header included) in an order
  // that holds every run of FO_ORDER lengths once (a de Bruijn sequence), MAX_PACKET 7, with
  // FO_CREDITS egress credits and the ISP returning one for each beat sent. The ring is filled
  // first, so every next line is complete long before the egress reaches it. No idle cycle may
  // fall after a line of three or more beats, and at most two after a shorter one.
  localparam int FO_CTX = 5;

  // how monitor packet i began, for messages
  function automatic string before_text(int i);
    if (i == 0) return "the first line";
    return $sformatf("after a %0d-beat line and %s", mon_beats[i - 1], count_of(mon_idle(i), "idle cycle"));
  endfunction

  localparam int FO_MP = 7;
  localparam int FO_ORDER = 3;
  localparam int FO_CREDITS = 40;

  task automatic run_follow_on();
    int c = FO_CTX;
    int k = FO_MP;
    int windows = 1;
    bit seen [];
    int seq [$];
    int w = 0;
    int words = 0;
    int n = 0;
    int checked = 0;
    int idles = 0;
    bit released = 1'b0;
    int covered [];
    int misses [FO_MP + 1][FO_MP + 1];
    int cases [FO_MP + 1][FO_MP + 1];
    int first_miss [FO_MP + 1];
    int missing = 0;
    string name = $sformatf("(context %0d alone, MAX_PACKET %0d)", c, FO_MP);
    for (int i = 0; i < FO_ORDER; i++) windows *= k;
    seen = new[windows];
    covered = new[windows];
    foreach (seen[i]) begin
      seen[i] = 1'b0;
      covered[i] = 0;
    end
    for (int p = 0; p <= FO_MP; p++) begin
      first_miss[p] = -1;
      for (int b = 0; b <= FO_MP; b++) begin
        misses[p][b] = 0;
        cases[p][b] = 0;
      end
    end
    // lengths 1 to 7, each run of FO_ORDER once: start with FO_ORDER ones, then take the longest
    // length whose run has not been used yet
    for (int i = 0; i < FO_ORDER; i++) seq.push_back(1);
    seen[0] = 1'b1;
    forever begin
      bit grown = 1'b0;
      for (int len = k; len >= 1; len--) begin
        int v = (w * k + len - 1) % windows;
        if (!seen[v]) begin
          seen[v] = 1'b1;
          w = v;
          seq.push_back(len);
          grown = 1'b1;
          break;
        end
      end
      if (!grown) break;
    end
    if (seq.size() != windows + FO_ORDER - 1)
      fail($sformatf("bench: follow_on: %0d lines, %0d expected", seq.size(), windows + FO_ORDER - 1));

    max_edges = 20000 + 8 * seq.size();
    power_on();
    for (int x = 0; x < contexts; x++) isp_owed[x] = (x == c) ? 0 : RING;
    while (!all_credits_returned()) step();
    hold_credits(c, FO_CREDITS);
    isp_auto[c] = 1'b1;

    // The first lines fill the ring while MAX_PACKET 4R holds them, a write of MAX_PACKET 7 releases
    // them, and the rest follow as ingress credits come back.
    mon_clear();
    mon_on = 1'b1;
    foreach (seq[i]) begin
      if (!released && words + seq[i] > RING - 8) begin
        build_write(c, A_MAXPKT, FO_MP);
        commit(-1);
        released = 1'b1;
      end
      build_line(c, seq[i] - 1, i);
      commit(-1);
      words += seq[i];
    end
    while (!(sender_idle() && egress_idle()) && n < 10 * words + 2000) begin
      step();
      n++;
    end
    steps(2);
    mon_on = 1'b0;
    if (!(sender_idle() && egress_idle())) fail($sformatf("bench: follow_on: egress not idle after %0d cycles", n));

    if (mon_start.size() != seq.size()) begin
      fail($sformatf("follow_on %s: %0d packets left the egress, %0d expected", name, mon_start.size(), seq.size()));
      return;
    end
    foreach (seq[i])
      if (mon_ctx[i] != c || mon_beats[i] != seq[i]) begin
        fail($sformatf("follow_on %s: packet %0d is %s, expected %0d beats of context %0d", name, i, mon_text(i), seq[i], c));
        return;
      end
    for (int i = 1; i < seq.size(); i++) begin
      int b = mon_beats[i - 1];
      int p = (i >= 2) ? mon_beats[i - 2] : 0;
      int limit = (b <= 2) ? 2 : 0;
      if (!follow_due(i - 1, FO_MP)) continue;
      checked++;
      cases[p][b]++;
      if (i >= 2) begin
        int v = 0;
        for (int j = i - FO_ORDER + 1; j <= i; j++) if (j >= 0) v = v * k + mon_beats[j] - 1;
        if (i - FO_ORDER + 1 >= 0) covered[v]++;
      end
      if (mon_idle(i) <= limit) continue;
      idles++;
      misses[p][b]++;
      if (first_miss[b] < 0) first_miss[b] = mon_end[i - 1];
      $display("follow_on %s: %s on m_axis after the %0d-beat line of context %0d at edges %0d..%0d (%s), before the next header (%s) at edge %0d, at most %0d",
               name, count_of(mon_idle(i), "idle cycle"), b, c, mon_start[i - 1], mon_end[i - 1], before_text(i - 1),
               count_of(mon_beats[i], "beat"), mon_start[i], limit);
    end
    foreach (covered[v]) if (covered[v] == 0) missing++;
    $display("follow_on %s: %0d lines, %0d turns checked, %0d with too many idle cycles, %0d of %0d runs of %0d lengths not checked",
             name, seq.size(), checked, idles, missing, windows, FO_ORDER);
    if (missing > 0) fail($sformatf("bench: follow_on: %0d runs of %0d lengths never met with the next line complete and its credits in hand", missing, FO_ORDER));
    for (int b = 1; b <= FO_MP; b++) begin
      string detail = "";
      int total = 0;
      int all = 0;
      for (int p = 1; p <= FO_MP; p++) begin
        total += misses[p][b];
        all += cases[p][b];
        if (misses[p][b] > 0) detail = {detail, $sformatf(" after a %0d-beat line %0d of %0d;", p, misses[p][b], cases[p][b])};
      end
      if (total > 0)
        fail($sformatf("follow_on %s: idle cycles beyond %0d after %0d of %0d lines of %0d beats (the first after edge %0d) with the next line of the same context complete and its credits in hand:%s %s (FRC interface, Egress)",
                       name, (b <= 2) ? 2 : 0, total, all, b, first_miss[b], detail, cost_rule(b)));
    end
    for (int x = 0; x < contexts; x++) isp_auto[x] = 1'b1;
    drain(2000);
  endtask

  // ------------------------------------------------------------------
  // follow-on credits: when a returned egress credit counts for the next packet of the context
  // on the egress
  // ------------------------------------------------------------------

  // Context N-1 alone, MAX_PACKET FC_MP. Its ring holds a line of L beats and a complete line of
  // FC_NEXT beats behind it, and it holds FC_MP - 1 egress credits, so neither is eligible. A credit
  // sampled at edge t0 makes the first line eligible. With the egress idle and nothing ahead of it
  // the line leaves after edge t0+7 (FRC interface, Egress credits), its last beat after edge
  // t0+6+L, and a next header with no idle cycle between would leave after edge h = t0+7+L.
  // Credits sampled at edges t0+1 .. t0+L-1 leave the context FC_MP - 1 after the first line; each
  // counts for any header after edge t0+L+6, before h. The last credit is sampled at edge h-j, for j
  // from FC_J down to 1. Behind a packet of L beats it counts for a header that follows with no
  // idle cycle from j = k: 3, 4, 5 and 6 for L = 1, 2, 3 and 4 or more. With j >= k the next line
  // must leave after edge h, since the context on the egress takes part with its next packet while
  // its current one ends (Egress). With j < k it must leave later, and after edge h-j+7 at the
  // latest (a credit sampled at edge t counts for a header after edge t+7 or later, and the egress
  // is idle by then).
  localparam int FC_MP = 12;
  localparam int FC_NEXT = 3;
  localparam int FC_IDLE_LATENCY = 7;
  localparam int FC_GENERAL = 7;
  localparam int FC_J = 7;
  localparam int FC_LENGTHS = 6;
  localparam int FC_SPAN = 16;
  int fc_len [FC_LENGTHS] = '{1, 2, 3, 4, 5, 9};
  // by length and by j as seen (h from the first line's own last beat): the next header's edge less h
  bit fc_seen [FC_LENGTHS][FC_SPAN];
  int fc_after [FC_LENGTHS][FC_SPAN];
  int fc_cases = 0;
  int fc_failed = 0;

  // egress credits of context fc_ctx as sampled, while fc_on is set
  bit fc_on = 1'b0;
  int fc_ctx = -1;
  int fc_credits [$];

  always @(edge_done)
    if (fc_on && !in_reset && edge_count >= accept_edge && m_credit_valid && int'(m_credit_dest) == fc_ctx)
      fc_credits.push_back(edge_count);

  // edges between a credit and the earliest header, following a packet of `beats` beats with no idle
  // cycle, that it counts for
  function automatic int fc_k(int beats);
    if (beats >= 4) return 6;
    return beats + 2;
  endfunction

  function automatic string fc_rule(int beats);
    string behind;
    case (beats)
      1: behind = "a one-beat packet";
      2: behind = "a two-beat packet";
      3: behind = "a three-beat packet";
      default: behind = "a longer packet";
    endcase
    return $sformatf("a credit sampled at edge t counts for a packet that follows the previous packet of its context with no idle cycle between when its header leaves after edge t+%0d or later behind %s, and for any packet after edge t+%0d or later (FRC interface, Egress credits)",
                     fc_k(beats), behind, FC_GENERAL);
  endfunction

  task automatic follow_credits_case(int li, int j);
    int c = N - 1;
    int len = fc_len[li];
    int k = fc_k(len);
    int t0;
    int h;
    int tc;
    int n = 0;
    int s0;
    int e0;
    int s1;
    int hh;
    int jj;
    int errors_before = errors;
    string name;
    string verdict;
    string want;

    // FC_MP - 1 credits, and both lines complete in the ring
    hold_credits(c, FC_MP - 1);
    build_line(c, len - 1, 1);
    commit(-1);
    build_line(c, FC_NEXT - 1, 2);
    commit(-1);
    wait_sent(300);
    steps(20);
    if (eq[c].size() != len + FC_NEXT || eg_open) begin
      fail($sformatf("bench: follow_credits L=%0d j=%0d: the lines of context %0d did not wait in its ring", len, j, c));
      settle_egress(500);
      return;
    end

    mon_clear();
    mon_on = 1'b1;
    fc_credits.delete();
    fc_ctx = c;
    fc_on = 1'b1;
    t0 = edge_count + 1;
    h = t0 + FC_IDLE_LATENCY + len;
    tc = h - j;
    // the releasing credit at t0, then one at each edge up to t0+L-1
    force_credit_dest = c;
    force_credit_edges = len;
    while (edge_count < tc - 1) step();
    if (force_credit_edges != 0)
      fail($sformatf("bench: follow_credits L=%0d j=%0d: credits still being returned before edge %0d", len, j, tc));
    force_credit_dest = c;
    force_credit_edges = 1;
    while (!(mon_start.size() >= 2 && mon_end[1] >= 0) && n < 400) begin
      step();
      n++;
    end
    settle_egress(400);
    steps(2);
    mon_on = 1'b0;
    fc_on = 1'b0;
    fc_cases++;

    // the credits were sampled at t0 .. t0+L-1 and tc
    begin
      bit ok = fc_credits.size() == len + 1 && fc_credits[len] == tc;
      for (int i = 0; i < len && ok; i++) if (fc_credits[i] != t0 + i) ok = 1'b0;
      if (!ok) begin
        string seen = "";
        foreach (fc_credits[i]) seen = {seen, $sformatf(" %0d", fc_credits[i])};
        fail($sformatf("bench: follow_credits L=%0d j=%0d: egress credits of context %0d sampled at edges%s, expected %0d..%0d and %0d",
                       len, j, c, seen, t0, t0 + len - 1, tc));
        return;
      end
    end
    if (mon_start.size() != 2 || mon_ctx[0] != c || mon_beats[0] != len || mon_ctx[1] != c || mon_beats[1] != FC_NEXT) begin
      fail($sformatf("follow_credits L=%0d j=%0d: %0d packets left the egress, expected a %0d-beat and a %0d-beat line of context %0d",
                     len, j, mon_start.size(), len, FC_NEXT, c));
      list_packets("follow_credits", $sformatf("L=%0d j=%0d", len, j));
      fc_failed++;
      return;
    end
    s0 = mon_start[0];
    e0 = mon_end[0];
    s1 = mon_start[1];
    // the edge after which the next header would leave with no idle cycle, from the first line's own timing
    hh = e0 + 1;
    jj = hh - tc;
    name = $sformatf("L=%0d j=%0d (context %0d, MAX_PACKET %0d): credit releasing the first line sampled at edge %0d, first line on m_axis after edges %0d..%0d, h = %0d, last credit sampled at edge %0d = h-%0d",
                     len, j, c, FC_MP, t0, s0, e0, hh, tc, jj);
    if (s0 != t0 + FC_IDLE_LATENCY)
      fail($sformatf("follow_credits %s: the first header left after edge %0d, expected after edge %0d: with the egress idle and nothing ahead of it, a packet made eligible by a credit sampled at edge t leaves after edge t+%0d (FRC interface, Egress credits)",
                     name, s0, t0 + FC_IDLE_LATENCY, FC_IDLE_LATENCY));
    if (jj >= 0 && jj < FC_SPAN) begin
      fc_seen[li][jj] = 1'b1;
      fc_after[li][jj] = s1 - hh;
    end
    if (jj >= k) begin
      want = $sformatf("expected after edge %0d with no idle cycle", hh);
      if (s1 != hh)
        fail($sformatf("follow_credits %s: the next line of context %0d, complete in its ring, left after edge %0d, %s on m_axis after the %0d-beat line; with its last credit sampled at edge %0d = h-%0d, k = %0d for L = %0d, it must follow after edge %0d with no idle cycle: %s; the context on the egress takes part with its next packet while its current one ends (FRC interface, Egress)",
                       name, c, s1, count_of(s1 - hh, "idle cycle"), len, tc, jj, k, len, hh, fc_rule(len)));
    end else begin
      want = $sformatf("expected after edge %0d..%0d, not with no idle cycle", hh + 1, tc + FC_GENERAL);
      if (s1 == hh)
        fail($sformatf("follow_credits %s: the next line of context %0d left after edge %0d with no idle cycle behind the %0d-beat line, though its last credit was sampled only at edge %0d = h-%0d and k = %0d for L = %0d, so that credit counts only for a header after edge %0d or later: %s",
                       name, c, s1, len, tc, jj, k, len, tc + k, fc_rule(len)));
      else if (s1 > tc + FC_GENERAL)
        fail($sformatf("follow_credits %s: the next line of context %0d left after edge %0d, later than edge %0d: its last credit was sampled at edge %0d, and %s; with the egress idle and nothing ahead of it, a packet made eligible by a credit sampled at edge t leaves after edge t+%0d",
                       name, c, s1, tc + FC_GENERAL, tc, fc_rule(len), FC_IDLE_LATENCY));
    end
    verdict = (errors == errors_before) ? "pass" : "FAIL";
    if (errors != errors_before) fc_failed++;
    $display("follow_credits %s, next header after edge %0d (%s), %s: %s", name, s1, count_of(s1 - hh, "idle cycle"), want, verdict);
  endtask

  task automatic run_follow_credits();
    int c = N - 1;
    max_edges = 20000;
    power_on();
    for (int x = 0; x < contexts; x++) isp_owed[x] = (x == c) ? 0 : RING;
    while (!all_credits_returned()) step();
    cfg_write(c, A_MAXPKT, FC_MP);
    wait_sent(100);
    steps(CONFIG_SETTLE);
    for (int li = 0; li < FC_LENGTHS; li++)
      for (int j = 0; j < FC_SPAN; j++) begin
        fc_seen[li][j] = 1'b0;
        fc_after[li][j] = 0;
      end
    for (int li = 0; li < FC_LENGTHS; li++)
      for (int j = FC_J; j >= 1; j--) follow_credits_case(li, j);

    // per length: where the next header left for each credit edge, and the smallest j from which
    // the credit counted for the header with no idle cycle (every larger j counting too)
    for (int li = 0; li < FC_LENGTHS; li++) begin
      int len = fc_len[li];
      int k = fc_k(len);
      int from = -1;
      string row = "";
      for (int j = FC_SPAN - 1; j >= 0; j--) begin
        if (!fc_seen[li][j]) continue;
        row = {row, $sformatf(" h-%0d:+%0d", j, fc_after[li][j])};
      end
      for (int j = FC_SPAN - 1; j >= 0; j--) begin
        if (!fc_seen[li][j]) continue;
        if (fc_after[li][j] != 0) break;
        from = j;
      end
      if (from < 0)
        $display("follow_credits L=%0d: next header after edge h+d for the last credit at edge h-j:%s; no credit edge counted for the header with no idle cycle (specification: from h-%0d)",
                 len, row, k);
      else
        $display("follow_credits L=%0d: next header after edge h+d for the last credit at edge h-j:%s; the credit counted for the header with no idle cycle from h-%0d (specification: from h-%0d)",
                 len, row, from, k);
      if (!fc_seen[li][k] || !fc_seen[li][k - 1])
        fail($sformatf("bench: follow_credits L=%0d: no case with the last credit at edge h-%0d and h-%0d (the first line did not leave as planned)",
                       len, k, k - 1));
    end
    $display("follow_credits: %0d cases, %0d failed", fc_cases, fc_failed);
    for (int x = 0; x < contexts; x++) isp_auto[x] = 1'b1;
    drain(2000);
  endtask

  // ------------------------------------------------------------------
  // early-ended packets that follow a packet of the same context
  // ------------------------------------------------------------------

  // early_follow: a long line of context EF_C waits in its ring and is then sent. While it is on
  // the egress, context EF_A writes a line of p beats and then a line of count e - 1 + EF_EXTRA
  // whose tlast comes on its e-th written beat (the header when e is 1). That line has ended early
  // (FRC interface, Ingress checks) and must leave as e beats with m_axis_tlast on the last. A line
  // of EF_NEXT beats of EF_A follows once the egress has made that tlast. Context EF_B has two
  // complete 3-beat lines waiting (EF_WAITING), a line arriving one pixel beat every fourth edge
  // (EF_ARRIVING), or nothing (EF_ALONE). In EF_SLOW the early-ended line is started in
  // cut-through: its header waits in the ring, and its pixel beats, the tlast beat among them, are
  // sent once the header has left. For e = 1 its header, which carries tlast, is sent once the
  // line before it has started on m_axis.
  localparam int EF_C = 1;
  localparam int EF_A = 2;
  localparam int EF_B = 3;
  localparam int EF_C_LINE = 60;
  localparam int EF_B_LINE = 20;
  localparam int EF_EXTRA = 3;
  localparam int EF_NEXT = 3;
  localparam int EF_MP_A = 12;
  localparam int EF_MP_B = 24;
  localparam int EF_CREDITS = 40;
  localparam int EF_HOLD = 100000;
  localparam int EF_WAITING = 0;
  localparam int EF_ARRIVING = 1;
  localparam int EF_ALONE = 2;
  localparam int EF_SLOW = 3;
  localparam int EF_TAG_C = 3;
  localparam int EF_TAG_EARLY = 4;
  localparam int EF_TAG_NEXT = 5;
  localparam int EF_TAG_B = 6;
  localparam int EF_TAG_PREV = 7;

  int ef_cases [4] = '{0, 0, 0, 0};
  int ef_judged_into [4] = '{0, 0, 0, 0};
  int ef_judged_after [4] = '{0, 0, 0, 0};
  int ef_latency_checked = 0;

  function automatic string ef_mode_text(int mode);
    case (mode)
      EF_WAITING: return "waiting";
      EF_ARRIVING: return "arriving";
      EF_ALONE: return "alone";
      default: return "slow";
    endcase
  endfunction

  // packet i of the monitor and the idle cycles before it, for the summary line
  function automatic string ef_packet_text(int i);
    string text = $sformatf("context %0d %0d beats %0d..%0d", mon_ctx[i], mon_beats[i], mon_start[i], mon_end[i]);
    if (i > 0) text = {text, $sformatf(" after %0d idle", mon_idle(i))};
    return text;
  endfunction

  // turn_gap judges packet i: its header was sampled in time to leave in cut-through
  function automatic bit ef_judged(int i);
    int limit = (mon_beats[i - 1] <= 2) ? 2 : 0;
    return mon_head_in[i] + 8 <= mon_end[i - 1] + 1 + limit;
  endfunction

  // every beat on m_axis while a case runs: edge, context, tlast
  bit ef_rec = 1'b0;
  int ef_beat_edge [$];
  int ef_beat_ctx [$];
  bit ef_beat_last [$];

  always @(edge_done)
    if (ef_rec && m_valid) begin
      ef_beat_edge.push_back(edge_count);
      ef_beat_ctx.push_back(int'(m_dest));
      ef_beat_last.push_back(m_last);
    end

  // the recorded beats as runs of one context on consecutive edges, each ended by a tlast or a gap
  function automatic string ef_beats_text();
    string text = "";
    int first = 0;
    for (int i = 0; i < ef_beat_edge.size(); i++) begin
      bit ends = ef_beat_last[i] || i + 1 == ef_beat_edge.size() || ef_beat_edge[i + 1] != ef_beat_edge[i] + 1 ||
                 ef_beat_ctx[i + 1] != ef_beat_ctx[i];
      if (!ends) continue;
      text = {text, (first > 0) ? ", " : "", $sformatf("context %0d %0d..%0d (%0d beats%s)", ef_beat_ctx[i], ef_beat_edge[first],
              ef_beat_edge[i], i - first + 1, ef_beat_last[i] ? ", tlast on the last" : ", no tlast")};
      first = i + 1;
    end
    return text;
  endfunction

  // EF_SLOW: let the held pixel beats of the early-ended line go
  task automatic ef_release(int a);
    beat_t x;
    if (cur.size() == 0 || cur[0].sop || int'(cur[0].dest) != a || cur[0].gap < EF_HOLD / 2) begin
      fail("bench: early_follow: the pixel beats of the early-ended line were not held at the sender");
      return;
    end
    x = cur[0];
    x.gap = 0;
    cur[0] = x;
  endtask

  task automatic early_follow_case(int mode, int p, int e);
    int a = EF_A;
    int b = EF_B;
    int cc = EF_C;
    int count = e - 1 + EF_EXTRA;
    int want_ctx [$];
    int want_beats [$];
    int ie;
    int inx;
    int seen_starts;
    int a_starts = 0;
    int n = 0;
    int te;
    bit order_ok = 1'b1;
    bit ok;
    string got = "";
    string want = "";
    string tail = "";
    string name = $sformatf("%s, line before of %s, early-ended line of %s (count %0d)", ef_mode_text(mode),
                            count_of(p, "beat"), count_of(e, "written beat"), count);
    for (int t = 3; t < 8; t++) begin
      in_tag_first[t] = -1;
      in_tag_last[t] = -1;
    end

    // the long line of EF_C waits in its ring, one egress credit short of its MAX_PACKET
    build_line(cc, EF_C_LINE, 1);
    commit(-1, M_CREDIT, EF_TAG_C);
    hold_credits(cc, EF_C_LINE);
    wait_sent(400);
    steps(20);
    while (isp_owed[a] > 0 || isp_owed[b] > 0) step();
    if (eq[cc].size() != EF_C_LINE + 1 || eg_open)
      fail($sformatf("bench: early_follow %s: the line of context %0d did not wait in its ring", name, cc));

    mon_clear();
    mon_on = 1'b1;
    ef_beat_edge.delete();
    ef_beat_ctx.delete();
    ef_beat_last.delete();
    ef_rec = 1'b1;
    isp_owed[cc] += 1;
    wait_started(cc, 100);
    seen_starts = starts;

    build_line(a, p - 1, 1);
    commit(-1, M_CREDIT, EF_TAG_PREV);
    if (!(mode == EF_SLOW && e == 1)) begin
      build_line(a, count, 2);
      cut_at(e - 1);
      if (mode == EF_SLOW) begin
        set_beat_gap(1, EF_HOLD);
        for (int k = 2; k < e; k++) set_beat_gap(k, 3);
      end
      commit(-1, M_CREDIT, EF_TAG_EARLY);
    end
    if (mode == EF_WAITING) begin
      build_line(b, 2, 3);
      commit(-1, M_CREDIT, EF_TAG_B);
      build_line(b, 2, 4);
      commit(-1, M_CREDIT, EF_TAG_B);
    end else if (mode == EF_ARRIVING) begin
      build_line(b, EF_B_LINE, 3);
      for (int k = 1; k <= EF_B_LINE; k++) set_beat_gap(k, 3);
      commit(-1, M_CREDIT, EF_TAG_B);
    end
    // the sender holds it back until 7 edges after the egress has made the early end's tlast
    if (!(mode == EF_SLOW && e == 1)) begin
      build_line(a, EF_NEXT - 1, 5);
      commit(-1, M_CREDIT, EF_TAG_NEXT);
    end

    while (!(sender_idle() && egress_idle()) && n < 3000) begin
      step();
      n++;
      if (starts == seen_starts) continue;
      seen_starts = starts;
      if (start_ctx != a) continue;
      a_starts++;
      if (mode == EF_SLOW && e == 1 && a_starts == 1) begin
        build_line(a, count, 2);
        cut_at(0);
        commit(-1, M_CREDIT, EF_TAG_EARLY);
        build_line(a, EF_NEXT - 1, 5);
        commit(-1, M_CREDIT, EF_TAG_NEXT);
      end
      if (mode == EF_SLOW && e > 1 && a_starts == 2) ef_release(a);
    end
    if (mode == EF_SLOW && e > 1 && a_starts < 2) begin
      fail($sformatf("early_follow %s: the header of the early-ended line never left the egress", name));
      ef_release(a);
    end
    steps(2);
    mon_on = 1'b0;
    settle_egress(1000);
    steps(20);
    ef_cases[mode]++;

    // the packets expected on m_axis, in order
    want_ctx.push_back(cc);
    want_beats.push_back(EF_C_LINE + 1);
    want_ctx.push_back(a);
    want_beats.push_back(p);
    if (mode == EF_WAITING) begin
      want_ctx.push_back(b);
      want_beats.push_back(3);
    end
    ie = want_ctx.size();
    want_ctx.push_back(a);
    want_beats.push_back(e);
    if (mode == EF_WAITING) begin
      want_ctx.push_back(b);
      want_beats.push_back(3);
    end else if (mode == EF_ARRIVING) begin
      want_ctx.push_back(b);
      want_beats.push_back(EF_B_LINE + 1);
    end
    inx = want_ctx.size();
    want_ctx.push_back(a);
    want_beats.push_back(EF_NEXT);

    for (int i = 0; i < mon_start.size(); i++) got = {got, (i > 0) ? "; " : "", ef_packet_text(i)};
    foreach (want_ctx[i]) want = {want, (i > 0) ? "; " : "", $sformatf("context %0d %0d beats", want_ctx[i], want_beats[i])};

    // a complete early-ended line goes before a line still arriving (Egress)
    if ((mode == EF_ALONE || mode == EF_ARRIVING) && mon_start.size() > ie && follow_due(ie - 1, EF_MP_A))
      follow_check("early_follow", name, ie, EF_MP_A, ok);
    if (mon_start.size() != want_ctx.size()) order_ok = 1'b0;
    else
      foreach (want_ctx[i]) if (mon_ctx[i] != want_ctx[i] || mon_beats[i] != want_beats[i] || mon_end[i] < 0) order_ok = 1'b0;
    if (!order_ok) begin
      // what the block sends after the case, while its model has nothing left to send
      steps(40);
      ef_rec = 1'b0;
      fail($sformatf("early_follow %s: beats on m_axis: %s; expected %s (FRC interface, Egress: round robin, complete packets first; Ingress checks: m_axis_tlast on the recorded word of an early end)",
                     name, ef_beats_text(), want));
      return;
    end
    ef_rec = 1'b0;

    // the case was set up as described
    te = in_tag_last[EF_TAG_EARLY];
    if (te < 0 || await_clear[a] != mon_end[ie])
      fail($sformatf("bench: early_follow %s not set up: no early end recorded at edge %0d and made at the early-ended packet's last beat (edge %0d)",
                     name, te, mon_end[ie]));
    if ((mode == EF_ALONE || mode == EF_ARRIVING) && !follow_due(ie - 1, EF_MP_A))
      fail($sformatf("bench: early_follow %s not set up: when the line before ended at edge %0d the early-ended line was complete from edge %0d with %0d credits",
                     name, mon_end[ie - 1], done_edge(mon_next_pkt[ie - 1]), mon_next_have[ie - 1]));
    if (mode == EF_WAITING && (done_edge(mon_pkt[ie - 1]) > mon_end[ie - 2] - RIVAL_WAIT ||
                               done_edge(mon_pkt[ie + 1]) > mon_end[ie] - RIVAL_WAIT))
      fail($sformatf("bench: early_follow %s not set up: the lines of context %0d complete at edges %0d and %0d, the packets before them ended at %0d and %0d",
                     name, b, done_edge(mon_pkt[ie - 1]), done_edge(mon_pkt[ie + 1]), mon_end[ie - 2], mon_end[ie]));
    if (mode == EF_ARRIVING && (mon_head_in[ie + 1] + 8 > mon_end[ie - 1] + 1 || done_edge(mon_pkt[ie + 1]) <= mon_end[ie]))
      fail($sformatf("bench: early_follow %s not set up: the line of context %0d sampled from edge %0d, %s, the early-ended packet left at edges %0d..%0d",
                     name, b, mon_head_in[ie + 1], done_text(mon_pkt[ie + 1]), mon_start[ie], mon_end[ie]));
    if (mode == EF_SLOW && e > 1 && (te <= mon_start[ie] || !ef_judged(ie)))
      fail($sformatf("bench: early_follow %s not set up: header sampled at edge %0d and on m_axis after edge %0d, tlast sampled at edge %0d",
                     name, mon_head_in[ie], mon_start[ie], te));
    if (mode == EF_SLOW && e == 1 && te < mon_start[ie - 1])
      fail($sformatf("bench: early_follow %s not set up: header sampled at edge %0d, before the line before it left at edge %0d",
                     name, te, mon_start[ie - 1]));

    // idle cycles between packets: up to two after one of one or two beats, none after a longer one
    for (int i = 1; i < mon_start.size(); i++) begin
      if (i == ie && ef_judged(i)) ef_judged_into[mode]++;
      if (i == ie + 1 && i != inx && ef_judged(i)) ef_judged_after[mode]++;
      turn_gap("early_follow", name, i);
    end

    // the next line of the same context, taken once the tlast was made, leaves an idle egress in
    // cut-through, 8 cycles after its header (FRC interface, Latency)
    if (mon_end[inx - 1] < mon_head_in[inx]) begin
      ef_latency_checked++;
      if (mon_start[inx] != mon_head_in[inx] + 8)
        fail($sformatf("early_follow %s: the next line of context %0d, header sampled at edge %0d (%0d edges after its early-ended packet's tlast left) with the egress idle since edge %0d, on m_axis after edge %0d, %0d cycles, where cut-through takes 8 (FRC interface, Latency)",
                       name, a, mon_head_in[inx], mon_head_in[inx] - mon_end[ie], mon_end[inx - 1], mon_start[inx],
                       mon_start[inx] - mon_head_in[inx]));
      tail = $sformatf(", cut-through %0d cycles", mon_start[inx] - mon_head_in[inx]);
    end
    $display("early_follow %s: %s; early end sampled at edge %0d, tlast on m_axis after edge %0d; next header of context %0d sampled at edge %0d, %0d after that tlast%s",
             name, got, te, mon_end[ie], a, mon_head_in[inx], mon_head_in[inx] - mon_end[ie], tail);
  endtask

  // +ef_mode=M, +ef_prev=P and +ef_early=E run only the cases that match. Once a case has failed,
  // the model no longer follows the block, so the sweep stops there.
  task automatic run_early_follow();
    int prev [5] = '{1, 2, 3, 4, 9};
    int early [5] = '{1, 2, 3, 4, 7};
    int only_mode = -1;
    int only_prev = -1;
    int only_early = -1;
    bit stopped = 1'b0;
    if (!$value$plusargs("ef_mode=%d", only_mode)) only_mode = -1;
    if (!$value$plusargs("ef_prev=%d", only_prev)) only_prev = -1;
    if (!$value$plusargs("ef_early=%d", only_early)) only_early = -1;
    max_edges = 80000;
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = (c == EF_A || c == EF_B || c == EF_C) ? 0 : RING;
    while (!all_credits_returned()) step();
    cfg_write(EF_A, A_MAXPKT, EF_MP_A);
    cfg_write(EF_B, A_MAXPKT, EF_MP_B);
    cfg_write(EF_C, A_MAXPKT, EF_C_LINE + 1);
    wait_sent(100);
    steps(CONFIG_SETTLE);
    hold_credits(EF_A, EF_CREDITS);
    isp_auto[EF_A] = 1'b1;
    hold_credits(EF_B, EF_CREDITS);
    isp_auto[EF_B] = 1'b1;
    for (int m = EF_WAITING; m <= EF_SLOW; m++)
      foreach (prev[i])
        foreach (early[j]) begin
          int errors_before = errors;
          if (stopped || (only_mode >= 0 && m != only_mode) || (only_prev >= 0 && prev[i] != only_prev) ||
              (only_early >= 0 && early[j] != only_early)) continue;
          early_follow_case(m, prev[i], early[j]);
          if (errors > errors_before) begin
            $display("early_follow: stopping after the first failing case");
            stopped = 1'b1;
          end
        end
    for (int m = EF_WAITING; m <= EF_SLOW; m++)
      $display("early_follow %s: %0d cases, the idle rule judged at %0d turns into the early-ended packet and %0d turns after it",
               ef_mode_text(m), ef_cases[m], ef_judged_into[m], ef_judged_after[m]);
    $display("early_follow: the next line of context %0d judged on its cut-through in %0d cases", EF_A, ef_latency_checked);
    // every turn into the early-ended packet, and in the two modes with another context every turn
    // after it, must have been judged (in EF_SLOW each case with e > 1 checks its own)
    if (!stopped) begin
      if (ef_cases[EF_WAITING] + ef_cases[EF_ARRIVING] + ef_cases[EF_ALONE] + ef_cases[EF_SLOW] == 0)
        fail("bench: early_follow: no case ran");
      for (int m = EF_WAITING; m <= EF_ALONE; m++)
        if (ef_judged_into[m] != ef_cases[m])
          fail($sformatf("bench: early_follow %s: the turn into the early-ended packet judged in %0d of %0d cases",
                         ef_mode_text(m), ef_judged_into[m], ef_cases[m]));
      for (int m = EF_WAITING; m <= EF_ARRIVING; m++)
        if (ef_judged_after[m] != ef_cases[m])
          fail($sformatf("bench: early_follow %s: the turn after the early-ended packet judged in %0d of %0d cases",
                         ef_mode_text(m), ef_judged_after[m], ef_cases[m]));
      if (ef_cases[EF_WAITING] + ef_cases[EF_ALONE] + ef_cases[EF_SLOW] > 0 && ef_latency_checked == 0)
        fail("bench: early_follow: no next line of the same context judged on its cut-through");
    end
    for (int c = 0; c < contexts; c++) isp_auto[c] = 1'b1;
    drain(2000);
  endtask

  // ------------------------------------------------------------------
  // a complete packet behind another context's one-word early end
  // ------------------------------------------------------------------

  // lost_turn: context LT_A holds complete packets in its ring, held there by a MAX_PACKET of 4R,
  // and a write of MAX_PACKET LT_MP releases them. A few edges after the write context LT_B sends
  // a line header (count 4) that carries tlast, so its line ends early with the header as its only
  // word, and a few edges after that a line of context LT_S starts to arrive, one pixel beat every
  // fourth edge. LT_A holds either a frame start and a line of LT_LINE pixel beats, or a run of
  // LT_RUN one-beat lines. Its egress credits come back only once the arriving line has ended, so
  // what it holds at every turn before that is exact.
  localparam int LT_A = 4;
  localparam int LT_B = 1;
  localparam int LT_S = 5;
  localparam int LT_MP = 9;
  localparam int LT_B_MP = 5;
  localparam int LT_S_MP = 41;
  localparam int LT_LINE = 8;
  localparam int LT_SLOW = 40;
  localparam int LT_RUN = 10;
  localparam int LT_TAG_B = 4;
  localparam int LT_TAG_S = 5;
  localparam int LT_TAG_A = 6;
  localparam int LT_TAG_W = 7;
  // amounts of credits left to LT_A, from MAX_PACKET - 1 to MAX_PACKET + 6
  localparam int LT_AMOUNTS = 8;
  localparam int LT_LOW = -1;

  int lt_cases [2][LT_AMOUNTS];
  int lt_contested [2][LT_AMOUNTS];
  int lt_first [2][LT_AMOUNTS];
  int lt_missed [2][LT_AMOUNTS];
  int lt_misses [2] = '{0, 0};
  localparam int LT_REPORTS = 2;

  // credits that LT_A and LT_B counted when each monitored packet started (FRC interface, Egress
  // credits: a credit sampled at edge t counts for a header leaving after edge t+7)
  localparam int LT_CREDIT_LAG = 7;
  bit lt_rec = 1'b0;
  bit lt_open = 1'b0;
  int lt_have_a [$];
  int lt_have_b [$];

  function automatic int lt_counted(int c, int t);
    return isp_at(c, t - LT_CREDIT_LAG) - sent_cum[c] + ((int'(m_dest) == c) ? 1 : 0);
  endfunction

  always @(edge_done)
    if (!in_reset && m_valid) begin
      if (!lt_open && lt_rec) begin
        lt_have_a.push_back(lt_counted(LT_A, edge_count));
        lt_have_b.push_back(lt_counted(LT_B, edge_count));
      end
      lt_open = !m_last;
    end

  function automatic string lt_arrangement(bit run);
    return run ? "run of one-beat lines" : "frame start and line";
  endfunction

  function automatic int lt_slot(int left);
    int k = left - LT_MP - LT_LOW;
    if (k < 0) return 0;
    if (k >= LT_AMOUNTS) return LT_AMOUNTS - 1;
    return k;
  endfunction

  function automatic string lt_packets();
    string text = "";
    for (int i = 0; i < mon_start.size(); i++) text = {text, (i > 0) ? "; " : "", mon_text(i)};
    return text;
  endfunction

  // a miss of the order rule, reported in full for the first LT_REPORTS of each amount
  task automatic lt_miss(bit run, int slot, string msg);
    lt_misses[run]++;
    lt_missed[run][slot]++;
    if (lt_missed[run][slot] <= LT_REPORTS) fail(msg);
  endtask

  task automatic lost_turn_case(bit run, int held, int delay_b, int delay_s);
    int a = LT_A;
    int b = LT_B;
    int s = LT_S;
    int words = run ? LT_RUN : LT_LINE + 2;
    int packets = run ? LT_RUN + 2 : 4;
    int last_words = run ? 1 : LT_LINE + 1;
    int h0;
    int n = 0;
    int ib = -1;
    int is = -1;
    int ia = -1;
    int inext = -1;
    int iafter = -1;
    int left = 0;
    int hw;
    int hb;
    int hs;
    int slot;
    bit topped = 1'b0;
    bit shape_ok = 1'b1;
    bit contested;
    int misses_before = lt_misses[run];
    string name;
    string verdict;
    if (run)
      name = $sformatf("(run of %0d one-beat lines of context %0d holding %0d egress credits, MAX_PACKET %0d; header of context %0d sampled %s after the write, context %0d's %s after it)",
                       LT_RUN, a, held, LT_MP, b, count_of(delay_b, "edge"), s, count_of(delay_s, "edge"));
    else
      name = $sformatf("(context %0d: %0d egress credits after its frame start, %s for MAX_PACKET %0d; header of context %0d sampled %s after the write, context %0d's %s after it)",
                       a, held - 1, extra_text(held - 1 - LT_MP), LT_MP, b, count_of(delay_b, "edge"), s,
                       count_of(delay_s, "edge"));
    for (int t = LT_TAG_B; t <= LT_TAG_W; t++) begin
      in_tag_first[t] = -1;
      in_tag_last[t] = -1;
    end

    // the packets of LT_A wait in its ring
    if (max_packet[a] != RING) begin
      cfg_write(a, A_MAXPKT, RING);
      wait_sent(100);
      steps(CONFIG_SETTLE);
    end
    hold_credits(a, held);
    if (run) begin
      for (int k = 1; k <= LT_RUN; k++) begin
        build_line(a, 0, k);
        commit(-1, M_CREDIT, LT_TAG_A);
      end
    end else begin
      build_marker(a, T_FS, 1);
      commit(-1, M_CREDIT, LT_TAG_A);
      build_line(a, LT_LINE, 1);
      commit(-1, M_CREDIT, LT_TAG_A);
    end
    wait_sent(300);
    steps(20);
    h0 = isp_cum[a] - sent_cum[a];
    if (eq[a].size() != words || eg_open || h0 != held) begin
      fail($sformatf("bench: lost_turn %s: the packets of context %0d did not wait in its ring with %0d credits (%0d words, %0d credits)",
                     name, a, held, eq[a].size(), h0));
      settle_egress(500);
      return;
    end

    // release, the one-word early end and the arriving line
    mon_clear();
    mon_on = 1'b1;
    lt_have_a.delete();
    lt_have_b.delete();
    lt_rec = 1'b1;
    build_write(a, A_MAXPKT, LT_MP);
    commit(-1, M_CREDIT, LT_TAG_W);
    build_line(b, 4, 1);
    cut_at(0);
    set_beat_gap(0, delay_b - 1);
    commit(-1, M_CREDIT, LT_TAG_B);
    build_line(s, LT_SLOW, 2);
    set_beat_gap(0, delay_s - 1);
    for (int k = 1; k <= LT_SLOW; k++) set_beat_gap(k, 3);
    commit(-1, M_CREDIT, LT_TAG_S);

    // credits for whatever of LT_A still waits once the arriving line has ended
    while (!(sender_idle() && egress_idle()) && n < 2000) begin
      if (!topped && mon_ended(s)) begin
        int need = (eq[a].size() > 0) ? LT_MP + eq[a].size() - last_words : 0;
        int have = isp_cum[a] - sent_cum[a] + isp_owed[a];
        if (need > have) isp_owed[a] += need - have;
        topped = 1'b1;
      end
      step();
      n++;
    end
    steps(2);
    mon_on = 1'b0;
    lt_rec = 1'b0;
    if (!(sender_idle() && egress_idle())) fail($sformatf("bench: lost_turn %s: egress not idle after %0d cycles", name, n));

    // the packets as they left
    if (mon_start.size() != packets || lt_have_a.size() != packets) begin
      fail($sformatf("lost_turn %s: %0d packets left the egress, %0d expected: %s", name, mon_start.size(), packets, lt_packets()));
      return;
    end
    for (int i = 0; i < packets; i++) begin
      if (mon_ctx[i] == b) begin
        ib = i;
        if (mon_beats[i] != 1) shape_ok = 1'b0;
      end else if (mon_ctx[i] == s) begin
        is = i;
        if (mon_beats[i] != LT_SLOW + 1) shape_ok = 1'b0;
      end else if (mon_ctx[i] == a) begin
        if (ia < 0) ia = i;
        if (ib >= 0 && inext < 0) inext = i;
        if (is >= 0 && iafter < 0) iafter = i;
        if (mon_beats[i] != ((run || i == ia) ? 1 : LT_LINE + 1)) shape_ok = 1'b0;
        if (ib < 0) left += mon_beats[i];
      end else shape_ok = 1'b0;
    end
    if (!shape_ok || ib < 0 || is < 0 || ia < 0) begin
      fail($sformatf("lost_turn %s: packets on m_axis: %s; expected %s of context %0d, one beat of context %0d and %0d beats of context %0d",
                     name, lt_packets(), run ? $sformatf("%0d one-beat lines", LT_RUN) : $sformatf("a frame start and %0d beats", LT_LINE + 1),
                     a, b, LT_SLOW + 1, s));
      return;
    end
    left = h0 - left;
    hw = in_tag_first[LT_TAG_W];
    hb = in_tag_first[LT_TAG_B];
    hs = in_tag_first[LT_TAG_S];
    slot = run ? lt_slot(left) : lt_slot(held - 1);

    // the case was set up as planned
    if (hb - hw != delay_b || hs - hb != delay_s)
      fail($sformatf("bench: lost_turn %s not set up: write sampled at edge %0d, header of context %0d at edge %0d, of context %0d at edge %0d",
                     name, hw, b, hb, s, hs));
    if (in_tag_last[LT_TAG_B] != hb || done_edge(mon_pkt[ib]) != hb || await_clear[b] != mon_end[ib])
      fail($sformatf("bench: lost_turn %s not set up: no early end recorded for the header of context %0d sampled at edge %0d and sent at edge %0d",
                     name, b, hb, mon_end[ib]));
    if (in_tag_last[LT_TAG_S] <= mon_end[ib] + 8)
      fail($sformatf("bench: lost_turn %s not set up: the line of context %0d, sampled at edges %0d..%0d, was not arriving when context %0d's word left at edge %0d",
                     name, s, hs, in_tag_last[LT_TAG_S], b, mon_end[ib]));

    // A packet still arriving is started in cut-through only when no complete one waits (Egress).
    if (is < ib)
      lt_miss(run, slot, $sformatf("lost_turn %s: after packet %0d (%s) the egress started packet %0d, the still arriving line of context %0d (header sampled at edge %0d, on m_axis after edge %0d, last beat sampled at edge %0d), while the one-word packet of context %0d, complete since its header was sampled at edge %0d, waited with %0d egress credits against MAX_PACKET %0d and left only as packet %0d after edge %0d; a packet still arriving is started in cut-through only when no complete one waits (FRC interface, Egress)",
                             name, is - 1, (is > 0) ? mon_text(is - 1) : "none", is, s, hs, mon_start[is],
                             in_tag_last[LT_TAG_S], b, hb, lt_have_b[is], LT_B_MP, ib, mon_start[ib]));
    // Once a packet of LT_A has left under the new MAX_PACKET, its next complete packet with
    // MAX_PACKET credits in hand goes before the arriving line.
    if (ia < is && iafter >= 0 && done_edge(mon_pkt[iafter]) <= mon_start[is] - RIVAL_WAIT && lt_have_a[is] >= LT_MP)
      lt_miss(run, slot, $sformatf("lost_turn %s: after packet %0d (%s) the egress started packet %0d, the still arriving line of context %0d (header sampled at edge %0d, on m_axis after edge %0d, last beat sampled at edge %0d), while the next packet of context %0d (%s), complete since edge %0d, waited with %0d egress credits against MAX_PACKET %0d and left only as packet %0d after edge %0d; a context is eligible when its next packet's header is visible and it holds at least MAX_PACKET egress credits, and among eligible contexts a packet still arriving is started in cut-through only when no complete one waits (FRC interface, Egress)",
                             name, is - 1, mon_text(is - 1), is, s, hs, mon_start[is], in_tag_last[LT_TAG_S], a,
                             count_of(mon_beats[iafter], "beat"), done_edge(mon_pkt[iafter]), lt_have_a[is], LT_MP,
                             iafter, mon_start[iafter]));

    // The turn after the word of LT_B is contested when a packet of LT_A had left before it, the
    // next one waits complete, and the arriving header could have been on m_axis within the two
    // idle cycles that the word costs.
    contested = ia < ib && inext >= 0 && is > ib && hs + 8 <= mon_end[ib] + 3;
    lt_cases[run][slot]++;
    if (ia == 0 && ib == 1) lt_first[run][slot]++;
    if (contested) lt_contested[run][slot]++;

    // the next packet of LT_A right after the word, up to two idle cycles
    if (lt_misses[run] == misses_before && inext == ib + 1 && left >= LT_MP) turn_gap("lost_turn", name, inext);

    verdict = (lt_misses[run] == misses_before) ? "" : ", out of order";
    $display("lost_turn %s: write sampled at edge %0d, header of context %0d at edge %0d, of context %0d at edge %0d; context %0d held %0d credits at the word of context %0d (%s), %s%s: %s",
             name, hw, b, hb, s, hs, a, left, b, extra_text(left - LT_MP), contested ? "contested" : "not contested",
             verdict, lt_packets());
  endtask

  task automatic run_lost_turn();
    int extras [4] = '{1, 0, 2, -1};
    int run_held [2] = '{LT_MP + 5, LT_MP + 6};
    int delays_b [$] = '{1, 2, 3, 4, 5};
    int delays_run [$] = '{4, 5, 6, 7, 8, 9, 10, 11};
    int delays_s [$] = '{1, 2, 3};
    int total = 0;
    max_edges = 50000;
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = (c == LT_A) ? 0 : RING;
    while (!all_credits_returned()) step();
    cfg_write(LT_B, A_MAXPKT, LT_B_MP);
    cfg_write(LT_S, A_MAXPKT, LT_S_MP);
    wait_sent(100);
    steps(CONFIG_SETTLE);
    for (int r = 0; r < 2; r++)
      for (int k = 0; k < LT_AMOUNTS; k++) begin
        lt_cases[r][k] = 0;
        lt_contested[r][k] = 0;
        lt_first[r][k] = 0;
        lt_missed[r][k] = 0;
      end

    foreach (extras[i])
      foreach (delays_b[j])
        foreach (delays_s[k]) lost_turn_case(1'b0, LT_MP + extras[i] + 1, delays_b[j], delays_s[k]);
    foreach (run_held[i])
      foreach (delays_run[j])
        foreach (delays_s[k]) lost_turn_case(1'b1, run_held[i], delays_run[j], delays_s[k]);

    for (int r = 0; r < 2; r++) begin
      for (int k = 0; k < LT_AMOUNTS; k++) begin
        if (lt_cases[r][k] == 0) continue;
        if (r == 0)
          $display("lost_turn %s: %s after the frame start in %0d cases, the frame start then context %0d's word in %0d, %0d contested, the arriving line ahead of a complete packet in %0d",
                   lt_arrangement(r), extra_text(k + LT_LOW), lt_cases[r][k], LT_B, lt_first[r][k], lt_contested[r][k],
                   lt_missed[r][k]);
        else
          $display("lost_turn %s: %s left to context %0d at the word of context %0d in %0d cases, %0d contested, the arriving line ahead of a complete packet in %0d",
                   lt_arrangement(r), extra_text(k + LT_LOW), LT_A, LT_B, lt_cases[r][k], lt_contested[r][k], lt_missed[r][k]);
        total += lt_contested[r][k];
      end
      if (lt_misses[r] > 0)
        fail($sformatf("lost_turn %s: the arriving line went ahead of a complete packet in %0d cases, the first %0d of each amount of credits reported above",
                       lt_arrangement(r), lt_misses[r], LT_REPORTS));
    end
    foreach (extras[i])
      if (lt_contested[0][lt_slot(LT_MP + extras[i])] == 0)
        fail($sformatf("bench: lost_turn %s: no contested case with %s credits after the frame start",
                       lt_arrangement(0), extra_text(extras[i])));
    for (int x = 0; x <= 1; x++)
      if (lt_contested[1][lt_slot(LT_MP + x)] == 0)
        fail($sformatf("bench: lost_turn %s: no contested case with %s credits left at the word of context %0d",
                       lt_arrangement(1), extra_text(x), LT_B));
    if (total == 0) fail("bench: lost_turn: no contested case");
    for (int c = 0; c < contexts; c++) isp_auto[c] = 1'b1;
    drain(2000);
  endtask

  // ------------------------------------------------------------------
  // main
  // ------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", period)) period = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("trace=%d", trace_from)) trace_from = -1;
    if (!$value$plusargs("trace_length=%d", trace_length)) trace_length = 80;
    rng_state = 32'h9e37_79b9 ^ (seed * 32'h85eb_ca6b);
    if (rng_state == 0) rng_state = 1;
    for (int h = 0; h < hypotheses; h++) hlive[h] = 1'b1;
    for (int j = 0; j < ref_models; j++) begin
      core_prev[j] = 0;
      for (int i = 0; i < history; i++) begin
        tick_rec[j][i] = 1'b0;
        tick_edge[j][i] = -1;
      end
      for (int k = 0; k < horizon; k++) tick_pred[j][k] = 1'b0;
    end
    for (int i = 0; i < 8; i++) begin
      in_tag_first[i] = -1;
      in_tag_last[i] = -1;
      eg_tag_first[i] = -1;
      eg_tag_last[i] = -1;
    end
    slot_done = -1;
    model_lost = 1'b0;
    for (int i = 0; i < PKT_SLOTS; i++) done_pkt[i] = -1;
    in_count_at.push_back(0);
    eg_count_at.push_back(0);
    next_pkt = 0;
    starts = 0;
    start_ctx = -1;
    in_count_total = 0;
    eg_count_total = 0;
    rr_send = 0;
    sender_hold = 1'b0;
    idle_percent = 0;
    fs_block_until = 0;
    isp_idle_percent = 0;
    isp_rr = 0;
    force_credit_dest = 0;
    force_credit_edges = 0;
    for (int c = 0; c < contexts; c++) begin
      isp_auto[c] = 1'b1;
      isp_paused[c] = 1'b0;
      isp_gap[c] = 0;
    end
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period);
    if (!(test_name inside {"workload", "cut_through", "admission", "binning", "held_half", "banks", "credits",
                            "config", "protocol", "reset", "isp_limit", "mixed", "long_frame", "counters",
                            "egress_turn", "stall_turn", "credit_turn", "early_turn", "follow_on",
                            "follow_credits", "early_follow", "lost_turn"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    started = 1'b1;
  end

  // One process per run keeps each one a separate function in the build.
  bit started = 1'b0;

  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "cut_through") begin
      run_cut_through();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "admission") begin
      run_admission();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "binning") begin
      run_binning();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "held_half") begin
      run_held_half();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "banks") begin
      run_banks();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "credits") begin
      run_credits();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "config") begin
      run_config();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "protocol") begin
      run_protocol();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset") begin
      run_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "isp_limit") begin
      run_isp_limit();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "mixed") begin
      run_mixed();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "long_frame") begin
      run_long_frame();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "counters") begin
      run_counters();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "egress_turn") begin
      run_egress_turn();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "stall_turn") begin
      run_stall_turn();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "credit_turn") begin
      run_credit_turn();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "early_turn") begin
      run_early_turn();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "follow_on") begin
      run_follow_on();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "follow_credits") begin
      run_follow_credits();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "early_follow") begin
      run_early_follow();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "lost_turn") begin
      run_lost_turn();
      finish_run();
    end
  end

endmodule
