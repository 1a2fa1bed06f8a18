`timescale 1ns/1ps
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
      A_BAD: return bad_beats & 16'hffff;
      default: return 0;
    endcase
  endfunction

  function automatic bit is_snapshot(int addr);
    return addr == A_BUCKET || addr == A_OCC || addr == A_ISPC || addr == A_PERR;
  endfunction

  task automatic config_write(int c, int addr, logic [31:0] v, int e);
    longint value = longint'(v);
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
    if (pkt_drop || pkt_type != T_LINE || pkt_k > pkt_n || dest != c || !charged) begin
      drop_charged(charged, c, e);
      if (last) begin
        in_pkt = 1'b0;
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
      if (pkt_written % 2 == 1) begin
        half_data = hd;
        half_user = hu;
        ring_word(c, 1'b1);
        if (pkt_written == pkt_n) push_word(c, {128'd0, hd}, {16'd0, hu}, 1'b1, 1'b0, e, tag, mark);
      end else begin
        merged[c]++;
        give_back(c, e);
        push_word(c, {hd, half_data}, {hu, half_user}, pkt_written == pkt_n, 1'b0, e, tag, mark);
      end
    end
    if (last) begin
      in_pkt = 1'b0;
      // Early ends are only sent in passed lines, so the pending half of a binned pair is never left over.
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
          a = perr_at(c, u - SNAP_SKEW);
          b = perr_at(c, u + SNAP_SKEW);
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
      if (snap_addr[i] == A_PERR)
        ok = snap_hi[i] - snap_lo[i] >= 'hffff || ((snap_value[i] - snap_lo[i]) & 'hffff) <= snap_hi[i] - snap_lo[i];
      else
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
    if (parity_error && first_perr < 0) first_perr = t;
    if (first_perr >= 0 && !parity_error) begin
      fail("parity_error fell without a core reset");
      first_perr = -1;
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
  task automatic release_core(real offset);
    #(period / 2.0 - offset);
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

  // assert at this negedge, hold low for low_cycles, release offset before the next rising edge
  task automatic core_reset(int low_cycles, real offset, int credit_dest);
    hold_core();
    steps(low_cycles);
    if (credit_dest >= 0) begin
      force_credit_dest = credit_dest;
      force_credit_edges = 4;
    end
    release_core(offset);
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
    release_core(period / 2.0);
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

  task automatic run_binning();
    int sizes [8] = '{LONG_LINE, LONG_LINE - 1, 1, 0, 2, 3, 7, LONG_LINE};
    max_edges = 6000;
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

  task automatic run_credits();
    max_edges = 9000;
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
  task automatic reset_with_access(int low_cycles, real offset);
    int credit_dest = rnd_range(0, N - 1);
    int beat_dest = rnd_range(0, N - 1);
    for (int c = 0; c < contexts; c++) cq[c].delete();
    oq.delete();
    build_marker(beat_dest, T_FS, 0);
    commit(-1, M_FORCE);
    core_reset(low_cycles, offset, credit_dest);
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
  task automatic switch_mode(bit test, bit ref_running, real offset);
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
    release_core(offset);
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
  task automatic test_mode_phase(real offset, bit ref_running);
    string label = ref_running ? "ref_clk running" : "ref_clk stopped";
    int first = -1;
    int second = -1;
    int rise;
    int span;
    drain(3000);
    switch_mode(1'b1, ref_running, offset);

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
    switch_mode(1'b0, 1'b1, offset);
  endtask

  // A core reset falls in each cycle from the edge that samples a header until its word has left
  // the egress. The interface resets every register, so the packet must leave no trace, and we
  // take the strictest reading: every register of every context reads its reset value, a line
  // before the next frame start passes unbinned, the next frame is decided from a bucket of
  // exactly zero and its end debits exactly its own words.
  localparam int SWEEP_EDGES = 10;

  task automatic reset_in_flight(int kind, int k, real phase, real offset);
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

    // the header in flight: frame start, line or configuration read
    in_tag_first[6] = -1;
    case (kind)
      0: build_marker(c, T_FS, 100 + k);
      1: build_line(c, 6, k);
      default: build_read(c, A_FDEC);
    endcase
    commit(-1, M_CREDIT, 6);
    while (in_tag_first[6] < 0 && n < 500) begin
      step();
      n++;
    end
    if (in_tag_first[6] < 0) fail("bench: the header for the reset sweep was never sent");
    steps(k);

    // Asserted part way into the cycle, the reset is held a cycle longer to keep its minimum.
    if (phase > 0.0) #(phase);
    for (int d = 0; d < contexts; d++) cq[d].delete();
    oq.delete();
    core_reset((phase > 0.0) ? 5 : 4, offset, -1);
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

  task automatic reset_sweep(real phase, real offset);
    drain(3000);
    core_reset(4, offset, -1);
    for (int d = 0; d < contexts; d++) begin
      isp_auto[d] = 1'b1;
      isp_owed[d] = RING;
    end
    for (int kind = 0; kind < 3; kind++)
      for (int k = 0; k < SWEEP_EDGES; k++) reset_in_flight(kind, k, phase, offset);
  endtask

  task automatic run_reset();
    real offsets [3] = '{0.5, 0.3, 0.12};
    real phases [6] = '{0.05, 0.31, 0.62, 1.3, 2.9, 6.4};
    // Each sweep step reads back the registers of all N contexts, so the budget grows with N.
    max_edges = 16000 + 3 * SWEEP_EDGES * (900 + 100 * N);
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = RING;
    reset_bucket_config();

    // traffic with a parity fault, then a core reset alone
    traffic_burst(20);
    steps(rnd_range(150, 300));
    reset_with_access(4, offsets[seed % 3]);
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
    reset_with_access(4, offsets[(seed + 1) % 3]);
    reset_bucket_config();
    steps(100);
    bucket_probe();

    // core reset in the middle of a packet
    build_line(rnd_range(0, N - 1), (MAX_COUNT < 100) ? MAX_COUNT : 100, 0);
    commit(-1);
    for (int i = 0; i < 2500 && (cur.size() < 20 || cur.size() > 80); i++) step();
    if (cur.size() < 20 || cur.size() > 80) fail("bench: the long line never started");
    reset_with_access(4 + seed % 3, offsets[(seed + 2) % 3]);
    reset_bucket_config();
    traffic_burst(10);
    drain(3000);

    // test mode with ref_clk running and then stopped, then functional traffic again
    test_mode_phase(offsets[seed % 3], 1'b1);
    test_mode_phase(offsets[seed % 3], 1'b0);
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
    reset_sweep((seed % 2) ? 0.0 : 0.35 * period, offsets[(seed + 1) % 3]);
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

  // Every per-context counter goes just past bit 15, and those of the last context and BAD_BEATS
  // go once round their top as well.
  localparam int COUNT_HIGH = 'h8001;
  localparam int COUNT_ROUND = 'h10001;

  // reads every 4096 counts, on both sides of bit 15 and of the wrap, and at the end
  function automatic bit count_milestone(int n, int last);
    return (n & 'hfff) == 0 || n == 'h7fff || n == 'hffff || n == last;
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
  // to PARITY_ERRORS at the egress. PARITY_ERRORS is read once the egress is quiet, where its
  // snapshot is exact.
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
        if (total == 'h7fff || total == 'h8000 || total == 'hffff || total == 'h10000 || total == last) begin
          settle_context(c);
          perr_answers.delete();
          build_read(c, A_PERR);
          commit(c);
          settle_context(c);
          if (perr_answers.size() != 1 || perr_answers[0] != (total & 'hffff))
            fail($sformatf("PARITY_ERRORS of context %0d after %0d faulty binned words: %0d answers, first %0d",
                           c, total, perr_answers.size(), (perr_answers.size() > 0) ? perr_answers[0] : -1));
        end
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

  task automatic run_counters();
    int start;
    max_edges = 3 * COUNT_ROUND + 7 * (COUNT_ROUND - COUNT_HIGH) + (7 * COUNT_HIGH + 3000) * N;
    power_on();
    for (int c = 0; c < contexts; c++) isp_owed[c] = 3 * RING;
    start = edge_count;
    count_bad();
    for (int c = 0; c < contexts; c++) begin
      int last = (c == N - 1) ? COUNT_ROUND : COUNT_HIGH;
      count_passed(c, last);
      count_skipped(c, last);
      count_decimated(c, last);
      count_buffered(c, last);
      $display("counters: context %0d at edge %0d: passed %0d, buffered %0d, decimated %0d, skipped %0d, dropped %0d, merged %0d, parity errors %0d",
               c, edge_count, frames[c][PASS], frames[c][BUFFERED], frames[c][DECIMATED], frames[c][SKIPPED],
               dropped[c], merged[c], perr_cum[c]);
      if (frames[c][PASS] != last || frames[c][BUFFERED] != last || frames[c][DECIMATED] != last ||
          frames[c][SKIPPED] != last || dropped[c] != last || merged[c] != last || perr_cum[c] != last)
        fail($sformatf("bench: the counters of context %0d were not all driven to %0d", c, last));
    end
    $display("FIGURE counter_cycles %0d", edge_count - start);
    final_reads();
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
    if (!(test_name inside {"workload", "cut_through", "admission", "binning", "banks", "credits", "config",
                            "protocol", "reset", "isp_limit", "mixed", "long_frame", "counters"})) begin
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

endmodule
