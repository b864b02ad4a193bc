`timescale 1ns/1ps

// REGISTER MAP AND FORMATS

localparam logic [15:0] A_ID         = 16'h0000;
localparam logic [15:0] A_CONFIG     = 16'h0004;
localparam logic [15:0] A_CTRL       = 16'h0008;
localparam logic [15:0] A_STATUS     = 16'h000C;
localparam logic [15:0] A_ALERT_LO   = 16'h0010;
localparam logic [15:0] A_ALERT_HI   = 16'h0014;
localparam logic [15:0] A_RULE_STATE = 16'h0018;
localparam logic [15:0] A_COUNT      = 16'h0040;
localparam logic [15:0] A_RULE       = 16'h0100;
localparam logic [15:0] A_FT         = 16'h1000;
localparam logic [15:0] A_DESC       = 16'h4000;
localparam logic [15:0] A_LIM        = 16'h5000;
localparam logic [15:0] A_STATE      = 16'h6000;

localparam logic [31:0] ID_VALUE     = 32'h5350_4301;
localparam logic [31:0] CONFIG_VALUE = 32'h0200_1001;   // EVALUATORS 1 (default), 16 rules, 512 signals
localparam logic [31:0] INDEX_MASK   = 32'h81FF_01FF;
localparam logic [1:0]  OKAY         = 2'b00;
localparam logic [1:0]  SLVERR       = 2'b10;

localparam int C_FRAMES = 0;
localparam int C_SIGNALS = 1;
localparam int C_RANGE = 2;
localparam int C_RATE = 3;
localparam int C_LENGTH = 4;
localparam int C_FAILED = 5;
localparam int C_CROSS = 6;
localparam int C_ALERTS = 7;
localparam int C_DROPPED = 8;
localparam int C_DISCARDED = 9;

localparam int K_RANGE = 0;
localparam int K_RATE = 1;
localparam int K_LENGTH = 2;
localparam int K_CROSS = 3;
localparam int K_UNKNOWN = 4;
localparam int K_BUS = 5;
localparam int K_OVERLONG = 6;

localparam int R_NONE = 0;
localparam int R_ID = 1;
localparam int R_CONFIG = 2;
localparam int R_CTRL = 3;
localparam int R_STATUS = 4;
localparam int R_ALERT_LO = 5;
localparam int R_ALERT_HI = 6;
localparam int R_RULE_STATE = 7;
localparam int R_COUNT = 8;
localparam int R_INDEX = 9;
localparam int R_COEF = 10;
localparam int R_C = 11;
localparam int R_TOL = 12;
localparam int R_FT = 13;
localparam int R_DESC_LO = 14;
localparam int R_DESC_HI = 15;
localparam int R_LIM_LO = 16;
localparam int R_LIM_HI = 17;
localparam int R_ST_LO = 18;
localparam int R_ST_HI = 19;

localparam int MAX_LATENCY = 32;
localparam int MAX_FRAME_CYCLES = 17;
localparam int MAX_CROSS_PASS = 16;
localparam int MAX_OUTSTANDING = 10;   // eight verdict FIFO entries and two payload buffers
localparam longint NEVER = 64'sh1000_0000_0000;
localparam int CLEAR_CYCLES = 256;
localparam int POWER_UP_CYCLES = 16;   // both synchronized resets asserted together
localparam real POWER_UP_NS = 256.0;   // ten clk_lite periods of both port resets
localparam int READY_SLACK = 10;       // core ready flag, slave state and registered readies

// TRANSACTIONS

class AxiReq;
  bit          write;
  logic [15:0] addr;
  logic [31:0] data;
  logic [3:0]  strb;
  bit          check;
  bit          pair;
  logic [1:0]  resp;
  logic [31:0] rdata;
  logic [1:0]  exp_resp;
  bit          aw_done;
  bit          w_done;
  bit          accepted;
  bit          done;
  bit          aborted;
  bit          caught;
  longint      t_issue;
  longint      t_acc;
  longint      t_resp;
  longint      t_valid;
  int          proc_at_acc;
  logic [56:0] st_at_acc;
  longint      st_from;
  longint      cnt_at_acc;
  bit          expect_on;
  logic [31:0] exp_data;
  logic [31:0] exp_mask;
  bit          range_on;
  longint      lo;
  longint      hi;
  string       what;
  function new();
    t_issue = -1;
    t_acc = -1;
    t_resp = -1;
    t_valid = -1;
    check = 1;
    strb = 4'hF;
  endfunction
endclass

class PendWr;
  int          kind;
  int          idx;
  logic [63:0] val;
  longint      t_acc;
  longint      t_resp;
  AxiReq       req;
endclass

class Frame;
  int          seq;
  logic [7:0]  handle;
  logic [3:0]  bus;
  logic [31:0] ts;
  logic [63:0] bdata[$];
  logic [7:0]  bkeep[$];
  logic [7:0]  raw[72];
  logic [7:0]  pay[64];
  int          npay;
  int          nbytes;
  bit          overlong;
  int          first;
  int          count;
  int          sent;
  int          delay;         // idle cycles before the header
  int          tail_delay;    // idle cycles before the last beat
  longint      t_hdr;
  longint      t_last;
  longint      t_vrd;
endclass

class Result;
  logic [15:0] verdict;
  logic [63:0] alerts[$];
  int          st_idx[$];
  logic [56:0] st_val[$];
  int          cnt[6];
  bit          wr_slot[32];
  logic [23:0] slot_val[32];
  bit          pend[16];
  bit          xfail[16];
  logic [63:0] xalert[16];
  longint      xx[16];
  longint      yy[16];
  logic [31:0] xcoef[16];
  logic [31:0] xc[16];
  logic [31:0] xtol[16];
endclass

class XGroup;
  int          rule;
  logic [27:0] ts;
  longint      x;
  longint      y;
  logic [31:0] coef;
  logic [31:0] c;
  logic [31:0] tol;
  logic [63:0] alts[$];
  bit          none_ok;
  bit          cancel;
  bit          matched;
  longint      t_v;
endclass

class Deferred;
  int          kind;          // 0 state low word, 1 state high word, 2 counter
  int          idx;
  logic [31:0] obs;
  int          lo;
  int          hi;
  logic [56:0] st_lo;
  longint      t_from;
  longint      cnt_lo;
  longint      t_resp;
endclass

class Bench;

  // PORT MIRRORS

  logic        fin_tready;
  logic        vrd_valid;
  logic [15:0] vrd_data;
  logic        alt_tvalid;
  logic [63:0] alt_tdata;
  logic        alt_tlast;
  logic        axil_awready;
  logic        axil_wready;
  logic        axil_bvalid;
  logic [1:0]  axil_bresp;
  logic        axil_arready;
  logic        axil_rvalid;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        rst_core_n;
  logic        rst_lite_n;
  logic        fin_tvalid = 1'b0;
  logic [63:0] fin_tdata = 64'h0;
  logic [7:0]  fin_tkeep = 8'h0;
  logic        fin_tlast = 1'b0;
  logic        vrd_ready = 1'b0;
  logic        alt_tready = 1'b0;
  logic        axil_awvalid = 1'b0;
  logic [15:0] axil_awaddr = 16'h0;
  logic        axil_wvalid = 1'b0;
  logic [31:0] axil_wdata = 32'h0;
  logic [3:0]  axil_wstrb = 4'h0;
  logic        axil_bready = 1'b0;
  logic        axil_arvalid = 1'b0;
  logic [15:0] axil_araddr = 16'h0;
  logic        axil_rready = 1'b0;

  // RUN CONTROL

  real    half_ns = 6.4;
  longint cyc = 0;
  longint cycle_limit = 400000;
  longint stat_verdicts = 0;
  longint stat_alerts = 0;
  longint stat_cross = 0;
  longint stat_dropped = 0;
  longint stat_resets = 0;
  longint stat_axi = 0;
  longint stat_deferred = 0;
  longint stat_caught = 0;
  longint stat_late = 0;
  int     errors = 0;
  string  first_error = "";
  bit     finished = 0;

  longint unsigned rng = 64'h2545_F491_4F6C_DD1D;

  function int unsigned rnd();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 7);
    rng = rng ^ (rng << 17);
    return rng[63:32];
  endfunction

  function int urange(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function void fail(string msg);
    if (finished) return;
    errors++;
    if (errors <= 4000) $display("ERROR cycle %0d: %s", cyc, msg);
    if (first_error == "") first_error = msg;
  endfunction

  function void finish_run();
    if (finished) return;
    $display("SUMMARY verdicts %0d, alerts %0d (cross %0d), alerts inferred dropped %0d, core resets %0d, register accesses %0d, reads checked in traffic %0d, accesses met by a core reset %0d (%0d accepted after its second edge)",
             stat_verdicts, stat_alerts, stat_cross, stat_dropped, stat_resets, stat_axi, stat_deferred, stat_caught, stat_late);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    finished = 1;
    $finish;
  endfunction

  // MODEL STATE

  logic [31:0] m_ft[256];
  logic [63:0] m_desc[512];
  logic [63:0] m_lim[512];
  logic [56:0] m_st[512];
  logic [31:0] m_rindex[16];
  logic [31:0] m_rcoef[16];
  logic [31:0] m_rc[16];
  logic [31:0] m_rtol[16];
  bit          m_svld[32];
  logic [23:0] m_sval[32];
  bit          m_desc_known[512];
  bit          m_lim_known[512];
  logic [31:0] reg_staging = 32'h0;
  longint      m_cnt[6];
  longint      m_discarded = 0;

  PendWr       pw[$];
  PendWr       amb[$];
  Frame        acc_q[$];
  int          processed = 0;
  int          hdr_count = 0;
  int          cum_base = 0;
  // flat queues: this Verilator corrupts arrays of queues
  longint      cum[$];             // six counters per processed frame
  int          hist_i[$];          // state updates: signal, frames processed after it, entry
  int          hist_n[$];
  logic [56:0] hist_v[$];
  int          stw_i[$];           // register state writes: signal, entry
  logic [56:0] stw_v[$];
  longint      stw_t[$];
  Deferred     deferred[$];

  logic [63:0] exp_sig[$];
  bit          exp_opt[$];
  logic [63:0] obs_sig[$];
  logic [63:0] obs_x[$];
  longint      obs_x_t[$];
  XGroup       xg[$];
  int          xg_open = 0;
  XGroup       last_g[16];
  bit          rs_fail[16];
  bit          rs_amb[16];
  longint      alerts_seen = 0;
  longint      drop_sig = 0;
  longint      tot_drop_min = 0;
  longint      tot_drop_max = 0;
  longint      tot_cross_min = 0;
  longint      tot_cross_max = 0;
  logic [63:0] last_alert = 64'h0;
  bit          last_alert_valid = 0;
  bit          alt_bp_seen = 0;
  bit          cross_drop_ok = 0;
  bit          check_latency = 1;

  // Reset history, in edge numbers: edge k is the clk_core rising edge after tick k, and clk_lite rises with the
  // even ones. c0 is the first edge that samples rst_core_n low, r0 the first that samples it high again; l0 and
  // lr0 are the same clk_lite edges for rst_lite_n.
  longint core_c0 = 0;
  longint core_r0 = NEVER;
  longint core_prev_c0 = 0;
  longint core_prev_end = -1;
  longint lite_l0 = 0;
  longint lite_r0 = NEVER;
  longint lite_p0 = 0;           // edges that first sample rst_lite_n low and high, for test mode
  longint lite_p1 = NEVER;
  bit     bypass = 0;            // test_mode high
  bit     ready_watch = 1;       // the first access after a core reset is still to come
  longint      vrd_low_last = -1000;
  bit          src_discarding = 0;
  logic [15:0] case_got_vrd[$];
  logic [63:0] case_got_alerts[$];
  bit          case_record = 0;

  // figures
  longint      vrd_times[$];
  longint      max_latency = 0;
  longint      max_cross_pass = -1000;
  int          latency_frames = 0;

  function longint s24(logic [23:0] v);
    return longint'($signed(v));
  endfunction

  function longint sat24(longint v);
    if (v > 64'sd8388607) return 64'sd8388607;
    if (v < -64'sd8388608) return -64'sd8388608;
    return v;
  endfunction

  function logic [63:0] st_to_reg(logic [56:0] s);
    return {s[55:24], s[56], 7'h00, s[23:0]};
  endfunction

  function logic [56:0] reg_to_st(logic [63:0] v);
    return {v[31], v[63:32], v[23:0]};
  endfunction

  function void init_model();
    for (int n = 0; n < 256; n++) m_ft[n] = 32'h0;
    for (int n = 0; n < 512; n++) begin
      m_st[n] = 57'h0;
      m_desc_known[n] = 0;
      m_lim_known[n] = 0;
    end
    for (int n = 0; n < 6; n++) m_cnt[n] = 0;
    cum.delete();
    for (int n = 0; n < 6; n++) cum.push_back(0);
    for (int q = 0; q < 16; q++) begin
      m_rindex[q] = 32'h0;
      m_rcoef[q] = 32'h0;
      m_rc[q] = 32'h0;
      m_rtol[q] = 32'h0;
      last_g[q] = null;
      rs_fail[q] = 0;
      rs_amb[q] = 0;
    end
    for (int s = 0; s < 32; s++) begin
      m_svld[s] = 0;
      m_sval[s] = 24'h0;
    end
  endfunction

  // REGISTER DECODE

  function void decode(input logic [15:0] a, output int kind, output int idx);
    kind = R_NONE;
    idx = 0;
    a[1:0] = 2'b00;
    if (a == A_ID) kind = R_ID;
    else if (a == A_CONFIG) kind = R_CONFIG;
    else if (a == A_CTRL) kind = R_CTRL;
    else if (a == A_STATUS) kind = R_STATUS;
    else if (a == A_ALERT_LO) kind = R_ALERT_LO;
    else if (a == A_ALERT_HI) kind = R_ALERT_HI;
    else if (a == A_RULE_STATE) kind = R_RULE_STATE;
    else if (a >= 16'h0040 && a <= 16'h0064) begin
      kind = R_COUNT;
      idx = int'(a - 16'h0040) / 4;
    end
    else if (a >= 16'h0100 && a < 16'h0200) begin
      idx = int'(a[7:4]);
      case (a[3:2])
        2'd0: kind = R_INDEX;
        2'd1: kind = R_COEF;
        2'd2: kind = R_C;
        default: kind = R_TOL;
      endcase
    end
    else if (a >= 16'h1000 && a < 16'h1400) begin
      kind = R_FT;
      idx = int'(a[9:2]);
    end
    else if (a >= 16'h4000 && a < 16'h5000) begin
      idx = int'(a[11:3]);
      kind = a[2] ? R_DESC_HI : R_DESC_LO;
    end
    else if (a >= 16'h5000 && a < 16'h6000) begin
      idx = int'(a[11:3]);
      kind = a[2] ? R_LIM_HI : R_LIM_LO;
    end
    else if (a >= 16'h6000 && a < 16'h7000) begin
      idx = int'(a[11:3]);
      kind = a[2] ? R_ST_HI : R_ST_LO;
    end
  endfunction

  // OVERLAY OF WRITES NOT YET PLACED AGAINST THE FRAMES

  function logic [63:0] base_val(int kind, int idx);
    case (kind)
      R_FT:      return {32'h0, m_ft[idx]};
      R_DESC_HI: return m_desc[idx];
      R_LIM_HI:  return m_lim[idx];
      R_ST_HI:   return st_to_reg(m_st[idx]);
      R_INDEX:   return {32'h0, m_rindex[idx]};
      R_COEF:    return {32'h0, m_rcoef[idx]};
      R_C:       return {32'h0, m_rc[idx]};
      R_TOL:     return {32'h0, m_rtol[idx]};
      default:   return 64'h0;
    endcase
  endfunction

  function logic [63:0] ov(int kind, int idx, int k);
    for (int n = k - 1; n >= 0; n--)
      if (pw[n].kind == kind && pw[n].idx == idx) return pw[n].val;
    return base_val(kind, idx);
  endfunction

  function logic [63:0] regv(int kind, int idx);
    return ov(kind, idx, pw.size());
  endfunction

  function bit index_in_prefix(int q, int k);
    for (int n = 0; n < k; n++)
      if (pw[n].kind == R_INDEX && pw[n].idx == q) return 1;
    return 0;
  endfunction

  function void apply_write(PendWr w);
    case (w.kind)
      R_FT:      m_ft[w.idx] = w.val[31:0];
      R_DESC_HI: begin
        m_desc[w.idx] = w.val;
        m_desc_known[w.idx] = 1;
      end
      R_LIM_HI: begin
        m_lim[w.idx] = w.val;
        m_lim_known[w.idx] = 1;
      end
      R_ST_HI: begin
        m_st[w.idx] = reg_to_st(w.val);
        hist_i.push_back(w.idx);
        hist_n.push_back(processed);
        hist_v.push_back(m_st[w.idx]);
      end
      R_INDEX: begin
        m_rindex[w.idx] = w.val[31:0];
        m_svld[2 * w.idx] = 0;
        m_svld[2 * w.idx + 1] = 0;
      end
      R_COEF:    m_rcoef[w.idx] = w.val[31:0];
      R_C:       m_rc[w.idx] = w.val[31:0];
      R_TOL:     m_rtol[w.idx] = w.val[31:0];
      default: ;
    endcase
  endfunction

  // settles every write that has been answered; used when no frame is in flight
  function void settle();
    while (pw.size() > 0 && pw[0].t_resp >= 0) apply_write(pw.pop_front());
  endfunction

  // SIGNAL EXTRACTION AND CHECKS

  function longint sig_value(logic [63:0] d, Frame f);
    int              start;
    int              len;
    int              k;
    int              s;
    longint unsigned w;
    longint unsigned b;
    longint unsigned raw;
    longint          v;
    longint          sum;
    start = int'(d[8:0]);
    len = int'(d[13:9]) + 1;
    k = start / 8;
    s = start % 8;
    w = 0;
    for (int n = 0; n < 5; n++) begin
      b = (k + n < 64) ? longint'(f.pay[k + n]) : 0;
      if (!d[14]) w = w | (b << (8 * n));
      else w = w | (b << (8 * (4 - n)));
    end
    if (!d[14]) raw = w >> s;
    else raw = w >> (40 - s - len);
    raw = raw & ((64'd1 << len) - 1);
    v = longint'(raw);
    if (d[15] && raw[len - 1]) v = v - (64'sd1 << len);
    sum = v * longint'($signed(d[31:16])) + longint'($signed(d[47:32])) * 256;
    return sat24(sum >>> 8);
  endfunction

  function longint cross_sum(logic [31:0] coef, logic [31:0] c, longint x, longint y);
    return longint'($signed(coef[15:0])) * x + longint'($signed(coef[31:16])) * y + longint'($signed(c));
  endfunction

  function bit cross_fails(longint sum, logic [31:0] tol);
    longint a;
    a = sum < 0 ? -sum : sum;
    return a > longint'({32'h0, tol});
  endfunction

  function logic [63:0] cross_alert(longint sum, int q, logic [31:0] ts);
    longint v;
    v = sat24(sum);
    return {v[23:0], 3'(K_CROSS), 9'(q), ts[27:0]};
  endfunction

  function logic [63:0] frame_alert(int kind, Frame f);
    return {24'h0, 3'(kind), 1'b0, f.handle, f.ts[27:0]};
  endfunction

  function Result evaluate(Frame f, int k);
    Result       r;
    logic [31:0] e;
    logic [63:0] d;
    logic [63:0] l;
    logic [56:0] st;
    logic [31:0] ix;
    logic [31:0] dtu;
    int          cnt;
    int          i;
    int          len;
    int          named;
    longint      val;
    longint      last;
    longint      dv;
    longint      dt;
    bit          rf;
    bit          tf;
    bit          vx;
    bit          vy;
    bit          inval;
    longint      sum;
    r = new;
    r.verdict = {8'h00, f.handle};
    r.cnt[C_FRAMES] = 1;
    e = ov(R_FT, int'(f.handle), k);
    r.verdict[12] = !e[0];
    r.verdict[13] = e[0] && e[4:1] != f.bus;
    r.verdict[14] = f.overlong;
    if (r.verdict[12]) r.alerts.push_back(frame_alert(K_UNKNOWN, f));
    else if (r.verdict[13]) r.alerts.push_back(frame_alert(K_BUS, f));
    else if (r.verdict[14]) r.alerts.push_back(frame_alert(K_OVERLONG, f));
    else begin
      cnt = e[18:14] > 5'd16 ? 16 : int'(e[18:14]);
      for (int j = 0; j < cnt; j++) begin
        i = (int'(e[13:5]) + j) % 512;
        d = ov(R_DESC_HI, i, k);
        l = ov(R_LIM_HI, i, k);
        len = int'(d[13:9]) + 1;
        if ((int'(d[8:0]) + len - 1) / 8 >= f.nbytes) begin
          r.verdict[11] = 1'b1;
          r.cnt[C_LENGTH]++;
          r.alerts.push_back({24'h0, 3'(K_LENGTH), 9'(i), f.ts[27:0]});
          continue;
        end
        r.cnt[C_SIGNALS]++;
        val = sig_value(d, f);
        st = reg_to_st(ov(R_ST_HI, i, k));
        rf = d[48] && (val < s24(l[23:0]) || val > s24(l[47:24]));
        tf = 0;
        if (d[49] && st[56]) begin
          last = s24(st[23:0]);
          dv = val - last;
          if (dv < 0) dv = -dv;
          dtu = f.ts - st[55:24];
          dt = dtu > 32'd65535 ? 65535 : longint'(dtu);
          tf = dv > longint'(l[63:48]) * dt;
        end
        if (rf) begin
          r.verdict[9] = 1'b1;
          r.cnt[C_RANGE]++;
        end
        if (tf) begin
          r.verdict[10] = 1'b1;
          r.cnt[C_RATE]++;
        end
        if (rf) r.alerts.push_back({val[23:0], 3'(K_RANGE), 9'(i), f.ts[27:0]});
        else if (tf) r.alerts.push_back({val[23:0], 3'(K_RATE), 9'(i), f.ts[27:0]});
        r.st_idx.push_back(i);
        r.st_val.push_back({1'b1, f.ts, val[23:0]});
        for (int s = 0; s < 32; s++) begin
          ix = ov(R_INDEX, s / 2, k);
          named = (s % 2 == 0) ? int'(ix[8:0]) : int'(ix[24:16]);
          if (named == i) begin
            r.wr_slot[s] = 1;
            r.slot_val[s] = val[23:0];
          end
        end
      end

      // commit of the frame's copies
      for (int q = 0; q < 16; q++) begin
        if (!r.wr_slot[2 * q] && !r.wr_slot[2 * q + 1]) continue;
        ix = ov(R_INDEX, q, k);
        inval = index_in_prefix(q, k);
        vx = r.wr_slot[2 * q] || (m_svld[2 * q] && !inval);
        vy = r.wr_slot[2 * q + 1] || (m_svld[2 * q + 1] && !inval);
        if (!ix[31] || !vx || !vy) continue;
        r.pend[q] = 1;
        r.xx[q] = s24(r.wr_slot[2 * q] ? r.slot_val[2 * q] : m_sval[2 * q]);
        r.yy[q] = s24(r.wr_slot[2 * q + 1] ? r.slot_val[2 * q + 1] : m_sval[2 * q + 1]);
        r.xcoef[q] = ov(R_COEF, q, k);
        r.xc[q] = ov(R_C, q, k);
        r.xtol[q] = ov(R_TOL, q, k);
        sum = cross_sum(r.xcoef[q], r.xc[q], r.xx[q], r.yy[q]);
        r.xfail[q] = cross_fails(sum, r.xtol[q]);
        r.xalert[q] = cross_alert(sum, q, f.ts);
      end
    end
    if (|r.verdict[14:9]) r.verdict[8] = 1'b1;
    if (r.verdict[8]) r.cnt[C_FAILED] = 1;
    return r;
  endfunction

  // SCOREBOARD

  function void push_cum();
    for (int n = 0; n < 6; n++) cum.push_back(m_cnt[n]);
  endfunction

  function void commit(Frame f, int k, Result r, Result alt[$]);
    XGroup g;
    bit    anynone;
    bit    anypend;
    for (int n = 0; n < k; n++) apply_write(pw.pop_front());
    for (int n = 0; n < 6; n++) m_cnt[n] += r.cnt[n];
    foreach (r.st_idx[n]) begin
      m_st[r.st_idx[n]] = r.st_val[n];
      hist_i.push_back(r.st_idx[n]);
      hist_n.push_back(processed + 1);
      hist_v.push_back(r.st_val[n]);
    end
    for (int s = 0; s < 32; s++)
      if (r.wr_slot[s]) begin
        m_svld[s] = 1;
        m_sval[s] = r.slot_val[s];
      end
    foreach (r.alerts[n]) begin
      exp_sig.push_back(r.alerts[n]);
      exp_opt.push_back(0);
    end
    for (int q = 0; q < 16; q++) begin
      anypend = r.pend[q];
      foreach (alt[n]) anypend = anypend | alt[n].pend[q];
      if (!anypend) continue;
      g = new;
      g.rule = q;
      g.ts = f.ts[27:0];
      g.t_v = f.t_vrd;
      g.x = r.xx[q];
      g.y = r.yy[q];
      g.coef = r.xcoef[q];
      g.c = r.xc[q];
      g.tol = r.xtol[q];
      anynone = 0;
      if (!r.pend[q] || !r.xfail[q]) anynone = 1;
      else g.alts.push_back(r.xalert[q]);
      foreach (alt[n]) begin
        if (!alt[n].pend[q] || !alt[n].xfail[q]) anynone = 1;
        else g.alts.push_back(alt[n].xalert[q]);
      end
      if (!r.pend[q]) begin
        g.x = alt[0].xx[q];
        g.y = alt[0].yy[q];
        g.coef = alt[0].xcoef[q];
        g.c = alt[0].xc[q];
        g.tol = alt[0].xtol[q];
      end
      g.none_ok = anynone;
      xg.push_back(g);
      last_g[q] = g;
    end
    processed++;
    push_cum();
    match_sig();
    match_cross();
    check_deferred();
  endfunction

  function void on_verdict(logic [15:0] v, longint t);
    Frame  f;
    Result res[$];
    Result alt[$];
    int    n;
    int    kc;
    longint lat;
    vrd_times.push_back(t);
    stat_verdicts++;
    if (case_record) case_got_vrd.push_back(v);
    if (acc_q.size() == 0) begin
      fail($sformatf("verdict %04h with no frame outstanding", v));
      return;
    end
    f = acc_q.pop_front();
    f.t_vrd = t;
    while (pw.size() > 0 && pw[0].t_resp >= 0 && pw[0].t_resp < f.t_hdr) apply_write(pw.pop_front());
    n = 0;
    while (n < pw.size() && pw[n].t_acc < t) n++;
    for (int k = 0; k <= n; k++) res.push_back(evaluate(f, k));
    kc = -1;
    for (int k = 0; k <= n; k++)
      if (res[k].verdict === v) begin
        kc = k;
        break;
      end
    if (kc < 0) begin
      fail($sformatf("verdict mismatch: frame %0d handle %02h ts %08h got %04h expected %04h",
                     f.seq, f.handle, f.ts, v, res[n].verdict));
      kc = n;
    end
    for (int k = kc + 1; k <= n; k++) alt.push_back(res[k]);
    if (check_latency && vrd_low_last < f.t_last) begin
      lat = t - f.t_last;
      latency_frames++;
      if (lat > max_latency) max_latency = lat;
      if (lat > MAX_LATENCY)
        fail($sformatf("verdict latency %0d cycles over %0d: frame %0d handle %02h", lat, MAX_LATENCY, f.seq, f.handle));
    end
    commit(f, kc, res[kc], alt);
  endfunction

  function void match_sig();
    while (obs_sig.size() > 0 && exp_sig.size() > 0) begin
      if (obs_sig[0] === exp_sig[0]) begin
        void'(obs_sig.pop_front());
        void'(exp_sig.pop_front());
        void'(exp_opt.pop_front());
      end
      else if (exp_opt[0]) begin
        void'(exp_sig.pop_front());
        void'(exp_opt.pop_front());
      end
      else if (alt_bp_seen) begin
        drop_sig++;
        stat_dropped++;
        void'(exp_sig.pop_front());
        void'(exp_opt.pop_front());
      end
      else begin
        fail($sformatf("alert mismatch: got %016h expected %016h", obs_sig[0], exp_sig[0]));
        void'(obs_sig.pop_front());
        void'(exp_sig.pop_front());
        void'(exp_opt.pop_front());
      end
    end
  endfunction

  function bit group_has(XGroup g, logic [63:0] a);
    foreach (g.alts[n]) if (g.alts[n] === a) return 1;
    return 0;
  endfunction

  function void match_cross();
    int  n;
    bit  hit;
    n = 0;
    while (xg_open < xg.size() && xg[xg_open].matched) xg_open++;
    while (n < obs_x.size()) begin
      hit = 0;
      for (int m = xg_open; m < xg.size(); m++)
        if (!xg[m].matched && xg[m].rule == int'(obs_x[n][36:28]) && group_has(xg[m], obs_x[n])) begin
          xg[m].matched = 1;
          if (check_latency && obs_x_t[n] - xg[m].t_v - 1 > max_cross_pass) max_cross_pass = obs_x_t[n] - xg[m].t_v - 1;
          hit = 1;
          break;
        end
      if (hit) begin
        obs_x.delete(n);
        obs_x_t.delete(n);
      end
      else n++;
    end
  endfunction

  function void on_alert(logic [63:0] a, longint t);
    alerts_seen++;
    stat_alerts++;
    if (a[39:37] == 3'(K_CROSS)) stat_cross++;
    if (case_record) case_got_alerts.push_back(a);
    last_alert = a;
    last_alert_valid = 1;
    if (a[39:37] == 3'(K_CROSS)) begin
      obs_x.push_back(a);
      obs_x_t.push_back(t);
      match_cross();
    end
    else begin
      obs_sig.push_back(a);
      match_sig();
    end
  endfunction

  // INDEX, COEF, C or TOL accepted: evaluations around it may see either version
  function void rule_write_seen(int kind, int q, logic [31:0] v, longint t);
    logic [31:0] coef;
    logic [31:0] c;
    logic [31:0] tol;
    longint      sum;
    foreach (xg[n]) begin
      if (xg[n].matched || xg[n].rule != q || xg[n].t_v < t - 24) continue;
      if (kind == R_INDEX) begin
        xg[n].none_ok = 1;
        xg[n].cancel = 1;
      end
      else begin
        coef = kind == R_COEF ? v : xg[n].coef;
        c = kind == R_C ? v : xg[n].c;
        tol = kind == R_TOL ? v : xg[n].tol;
        sum = cross_sum(coef, c, xg[n].x, xg[n].y);
        if (cross_fails(sum, tol)) xg[n].alts.push_back(cross_alert(sum, q, {4'h0, xg[n].ts}));
        else xg[n].none_ok = 1;
      end
    end
  endfunction

  // Closes the alert accounting once everything has drained.
  function void account_alerts();
    match_sig();
    match_cross();
    while (obs_sig.size() > 0) begin
      fail($sformatf("alert %016h matches no expected alert", obs_sig[0]));
      void'(obs_sig.pop_front());
    end
    while (exp_sig.size() > 0) begin
      if (!exp_opt[0]) begin
        if (alt_bp_seen) drop_sig++;
        else fail($sformatf("expected alert %016h never came", exp_sig[0]));
      end
      void'(exp_sig.pop_front());
      void'(exp_opt.pop_front());
    end
    while (obs_x.size() > 0) begin
      fail($sformatf("cross alert %016h matches no pending rule evaluation", obs_x[0]));
      obs_x.delete(0);
      obs_x_t.delete(0);
    end
    foreach (xg[n]) begin
      if (xg[n].matched) begin
        tot_cross_min++;
        tot_cross_max++;
      end
      else if (xg[n].alts.size() > 0 && !xg[n].none_ok) begin
        tot_cross_min++;
        tot_cross_max++;
        tot_drop_min++;
        tot_drop_max++;
        stat_dropped++;
        if (!alt_bp_seen && !cross_drop_ok)
          fail($sformatf("cross alert of rule %0d (frame ts %07h) never came", xg[n].rule, xg[n].ts));
      end
      else if (xg[n].alts.size() > 0) begin
        tot_cross_max++;
        tot_drop_max++;
      end
    end
    for (int q = 0; q < 16; q++)
      if (last_g[q] != null) begin
        rs_amb[q] = 0;
        if (last_g[q].matched) rs_fail[q] = 1;
        else if (last_g[q].alts.size() > 0 && !last_g[q].none_ok) rs_fail[q] = 1;
        else if (last_g[q].alts.size() == 0 && !last_g[q].cancel) rs_fail[q] = 0;
        else rs_amb[q] = 1;
      end
    xg.delete();
    xg_open = 0;
  endfunction

  // DEFERRED READ CHECKS

  function void check_deferred();
    int          n;
    bit          ok;
    logic [31:0] w;
    logic [56:0] s;
    n = 0;
    while (n < deferred.size()) begin
      if (processed < deferred[n].hi) begin
        n++;
        continue;
      end
      if (deferred[n].kind == 2) begin
        if (deferred[n].obs < deferred[n].cnt_lo
            || longint'(deferred[n].obs) > cum[6 * (deferred[n].hi - cum_base) + deferred[n].idx])
          fail($sformatf("counter %0d read %0d during traffic, outside %0d to %0d", deferred[n].idx,
                         deferred[n].obs, deferred[n].cnt_lo, cum[6 * (deferred[n].hi - cum_base) + deferred[n].idx]));
      end
      else begin
        ok = 0;
        for (int c = -1; c < int'(hist_n.size()) + int'(stw_i.size()); c++) begin
          if (c < 0) s = deferred[n].st_lo;
          else if (c < hist_n.size()) begin
            if (hist_i[c] != deferred[n].idx || hist_n[c] <= deferred[n].lo || hist_n[c] > deferred[n].hi) continue;
            s = hist_v[c];
          end
          else begin
            if (stw_i[c - hist_n.size()] != deferred[n].idx || stw_t[c - hist_n.size()] < deferred[n].t_from
                || stw_t[c - hist_n.size()] > deferred[n].t_resp) continue;
            s = stw_v[c - hist_n.size()];
          end
          w = deferred[n].kind == 0 ? st_to_reg(s)[31:0] : st_to_reg(s)[63:32];
          if (w === deferred[n].obs) ok = 1;
        end
        if (!ok)
          fail($sformatf("STATE %0d %s word read %08h, not any entry the signal held during the read (last %08h)",
                         deferred[n].idx, deferred[n].kind == 0 ? "low" : "high", deferred[n].obs,
                         deferred[n].kind == 0 ? st_to_reg(m_st[deferred[n].idx])[31:0] : st_to_reg(m_st[deferred[n].idx])[63:32]));
      end
      deferred.delete(n);
      stat_deferred++;
    end
  endfunction

  // REGISTER ACCESS EFFECTS

  // An access accepted by edge c0 + 3 and answered from c0 + 4 on met the core reset. The early reset reaches the
  // slave after the second edge, so one accepted from c0 + 2 on must get SLVERR; one accepted earlier gets OKAY
  // exactly when it was performed.
  function bit core_caught(AxiReq q);
    return q.t_acc <= core_c0 + 3 && q.t_resp >= core_c0 + 4;
  endfunction

  function bit survives_core_reset(int kind);
    return kind == R_FT || kind == R_DESC_HI || kind == R_LIM_HI;
  endfunction

  // A write that a register interface reset cut after acceptance may or may not have been performed. The first read
  // of its target that shows the new value settles it.
  function bit resolve_amb(int kind, int idx, logic [31:0] got);
    int          wkind;
    logic [31:0] w;
    wkind = kind == R_DESC_LO ? R_DESC_HI : kind == R_LIM_LO ? R_LIM_HI : kind;
    foreach (amb[n])
      if (amb[n].kind == wkind && amb[n].idx == idx) begin
        w = (kind == R_DESC_HI || kind == R_LIM_HI) ? amb[n].val[63:32] : amb[n].val[31:0];
        if (w === got) begin
          apply_write(amb[n]);
          amb.delete(n);
          return 1;
        end
      end
    return 0;
  endfunction

  function void drop_amb(int kind, int idx);
    for (int n = amb.size() - 1; n >= 0; n--)
      if (amb[n].kind == kind && amb[n].idx == idx) amb.delete(n);
  endfunction

  function void push_pw(int kind, int idx, logic [63:0] val, AxiReq q);
    PendWr w;
    w = new;
    w.kind = kind;
    w.idx = idx;
    w.val = val;
    w.t_acc = q.t_acc;
    w.t_resp = -1;
    w.req = q;
    pw.push_back(w);
  endfunction

  function void drop_pw(AxiReq q);
    foreach (pw[n])
      if (pw[n].req == q) begin
        pw.delete(n);
        return;
      end
  endfunction

  function void on_write_accept(AxiReq q);
    int kind;
    int idx;
    decode(q.addr, kind, idx);
    q.exp_resp = (kind == R_NONE || q.strb != 4'hF) ? SLVERR : OKAY;
    if (q.exp_resp != OKAY) return;
    case (kind)
      R_DESC_LO, R_LIM_LO, R_ST_LO: reg_staging = q.data;
      R_DESC_HI, R_LIM_HI: push_pw(kind, idx, {q.data, reg_staging}, q);
      R_ST_HI: begin
        push_pw(kind, idx, {q.data, reg_staging[31], 7'h00, reg_staging[23:0]}, q);
        stw_i.push_back(idx);
        stw_v.push_back(reg_to_st({q.data, reg_staging}));
        stw_t.push_back(q.t_acc);
      end
      R_FT: push_pw(kind, idx, {32'h0, q.data}, q);
      R_INDEX: begin
        push_pw(kind, idx, {32'h0, q.data & INDEX_MASK}, q);
        rule_write_seen(kind, idx, q.data & INDEX_MASK, q.t_acc);
      end
      R_COEF, R_C, R_TOL: begin
        push_pw(kind, idx, {32'h0, q.data}, q);
        rule_write_seen(kind, idx, q.data, q.t_acc);
      end
      default: ;
    endcase
  endfunction

  function void clear_counters();
    for (int n = 0; n < 6; n++) m_cnt[n] = 0;
    cum.delete();
    for (int n = 0; n < 6; n++) cum.push_back(0);
    cum_base = processed;
    alerts_seen = 0;
    drop_sig = 0;
    tot_drop_min = 0;
    tot_drop_max = 0;
    tot_cross_min = 0;
    tot_cross_max = 0;
    m_discarded = 0;
    deferred.delete();
  endfunction

  function void on_write_resp(AxiReq q);
    int kind;
    int idx;
    decode(q.addr, kind, idx);
    if (core_caught(q)) begin
      q.caught = 1;
      stat_caught++;
      if (q.t_acc >= core_c0 + 2) begin
        stat_late++;
        if (q.resp !== SLVERR)
          fail($sformatf("write to %04h accepted at edge c0+%0d of a core reset answered %0d: an access accepted after the second clk_core edge must get SLVERR and have no effect",
                         q.addr, q.t_acc - core_c0, q.resp));
        drop_pw(q);
      end
      else if (q.resp === OKAY && q.exp_resp == OKAY) begin
        // performed before the core took its reset; what the reset clears stays cleared
        if (survives_core_reset(kind)) foreach (pw[n]) if (pw[n].req == q) pw[n].t_resp = q.t_resp;
        if (!survives_core_reset(kind)) drop_pw(q);
        else drop_amb(kind, idx);
      end
      else if (q.resp === SLVERR) drop_pw(q);
      else begin
        fail($sformatf("write to %04h accepted at edge c0+%0d of a core reset answered %0d, expected %0d or SLVERR",
                       q.addr, q.t_acc - core_c0, q.resp, q.exp_resp));
        drop_pw(q);
      end
      return;
    end
    if (q.resp !== q.exp_resp) begin
      fail($sformatf("write to %04h answered %0d, expected %0d", q.addr, q.resp, q.exp_resp));
      drop_pw(q);
      return;
    end
    foreach (pw[n]) if (pw[n].req == q) pw[n].t_resp = q.t_resp;
    if (q.exp_resp == OKAY) drop_amb(kind, idx);
    if (kind == R_CTRL && q.exp_resp == OKAY && q.data[0]) clear_counters();
  endfunction

  function void on_read_accept(AxiReq q);
    int kind;
    int idx;
    decode(q.addr, kind, idx);
    q.proc_at_acc = processed;
    if (kind == R_ST_LO || kind == R_ST_HI) begin
      // a register write still pending may land before or after the read
      q.st_at_acc = m_st[idx];
      q.st_from = q.t_acc;
      foreach (pw[n])
        if (pw[n].kind == R_ST_HI && pw[n].idx == idx && pw[n].t_acc < q.st_from) q.st_from = pw[n].t_acc;
    end
    if (kind == R_COUNT && idx <= C_FAILED) q.cnt_at_acc = m_cnt[idx];
  endfunction

  function void on_read_resp(AxiReq q);
    int          kind;
    int          idx;
    logic [31:0] exp;
    bit          known;
    Deferred     d;
    decode(q.addr, kind, idx);
    if (core_caught(q)) begin
      q.caught = 1;
      stat_caught++;
      if (q.t_acc >= core_c0 + 2) stat_late++;
      if (q.t_acc >= core_c0 + 2 && q.resp !== SLVERR)
        fail($sformatf("read of %04h accepted at edge c0+%0d of a core reset answered %0d: an access accepted after the second clk_core edge must get SLVERR",
                       q.addr, q.t_acc - core_c0, q.resp));
      else if (q.resp !== SLVERR && !(q.resp === OKAY && kind != R_NONE))
        fail($sformatf("read of %04h accepted at edge c0+%0d of a core reset answered %0d", q.addr, q.t_acc - core_c0, q.resp));
      else if (q.resp === OKAY && (kind == R_ID || kind == R_CONFIG) && q.rdata !== (kind == R_ID ? ID_VALUE : CONFIG_VALUE))
        fail($sformatf("read of %04h answered OKAY with %08h across a core reset", q.addr, q.rdata));
      return;
    end
    q.exp_resp = kind == R_NONE ? SLVERR : OKAY;
    if (q.resp !== q.exp_resp) fail($sformatf("read of %04h answered %0d, expected %0d", q.addr, q.resp, q.exp_resp));
    if (q.expect_on && (q.rdata & q.exp_mask) !== (q.exp_data & q.exp_mask))
      fail($sformatf("read of %04h returned %08h, expected %08h (mask %08h)", q.addr, q.rdata, q.exp_data, q.exp_mask));
    if (q.range_on && (longint'(q.rdata) < q.lo || longint'(q.rdata) > q.hi))
      fail($sformatf("%s read %0d, expected %0d to %0d", q.what, q.rdata, q.lo, q.hi));
    if (!q.check) return;
    known = 1;
    exp = 32'h0;
    case (kind)
      R_NONE:   exp = 32'h0;
      R_ID:     exp = ID_VALUE;
      R_CONFIG: exp = CONFIG_VALUE;
      R_CTRL:   exp = 32'h0;
      R_STATUS: begin
        known = 0;
        if (q.rdata[31:2] != 30'h0) fail($sformatf("STATUS read %08h has bits set above bit 1", q.rdata));
      end
      R_ALERT_LO, R_ALERT_HI, R_RULE_STATE: known = 0;
      R_COUNT: begin
        known = 0;
        if (idx <= C_FAILED) begin
          d = new;
          d.kind = 2;
          d.idx = idx;
          d.obs = q.rdata;
          d.lo = q.proc_at_acc;
          d.cnt_lo = q.cnt_at_acc;
          d.hi = hdr_count;
          d.t_resp = q.t_resp;
          deferred.push_back(d);
          check_deferred();
        end
        else if (idx == C_DISCARDED && !src_discarding) begin
          known = 1;
          exp = 32'(m_discarded);
        end
      end
      R_INDEX, R_COEF, R_C, R_TOL, R_FT: exp = regv(kind, idx);
      R_DESC_LO, R_DESC_HI: begin
        known = m_desc_known[idx];
        exp = kind == R_DESC_LO ? regv(R_DESC_HI, idx) : regv(R_DESC_HI, idx) >> 32;
      end
      R_LIM_LO, R_LIM_HI: begin
        known = m_lim_known[idx];
        exp = kind == R_LIM_LO ? regv(R_LIM_HI, idx) : regv(R_LIM_HI, idx) >> 32;
      end
      R_ST_LO, R_ST_HI: begin
        known = 0;
        d = new;
        d.kind = kind == R_ST_LO ? 0 : 1;
        d.idx = idx;
        d.obs = q.rdata;
        d.lo = q.proc_at_acc;
        d.st_lo = q.st_at_acc;
        d.t_from = q.st_from;
        d.hi = hdr_count;
        d.t_resp = q.t_resp;
        deferred.push_back(d);
        check_deferred();
      end
      default: known = 0;
    endcase
    if (known && q.rdata !== exp && !resolve_amb(kind, idx, q.rdata))
      fail($sformatf("read of %04h returned %08h, expected %08h", q.addr, q.rdata, exp));
  endfunction

  // The readies return when the 256-cycle state clear ends, so an access that was already waiting is taken
  // within READY_SLACK cycles of it. The frame table clear of an overlapping reset runs beside it and ends with it.
  function void check_ready_rise(AxiReq q);
    longint due;
    if (!ready_watch || core_r0 == NEVER || q.t_acc < core_c0 + 4) return;
    ready_watch = 0;
    due = core_r0 + (bypass ? 0 : 3) + CLEAR_CYCLES - 1;
    if (lite_r0 != NEVER && lite_r0 + 2 > due) due = lite_r0 + 2;
    if (q.t_issue <= due && q.t_acc > due + READY_SLACK)
      fail($sformatf("first access after a core reset taken at edge r0+%0d, more than %0d cycles after the state clear ends at r0+%0d",
                     q.t_acc - core_r0, READY_SLACK, due - core_r0));
  endfunction

  // AXI4-LITE MASTER (acts at the clk_core falling edge before each clk_lite rising edge)

  AxiReq       ax_q[$];
  AxiReq       ax_w;
  AxiReq       ax_r;
  bit          ax_w_busy = 0;
  bit          ax_r_busy = 0;
  bit          aw_fire = 0;
  bit          w_fire = 0;
  bit          ar_fire = 0;
  bit          b_hold = 0;
  bit          r_hold = 0;
  logic [1:0]  b_hold_resp;
  logic [1:0]  r_hold_resp;
  logic [31:0] r_hold_data;
  int          bready_pct = 100;
  int          rready_pct = 100;
  longint      axi_progress = 0;

  function void start_access(AxiReq q);
    q.t_issue = cyc;
    stat_axi++;
    if (q.write) begin
      ax_w = q;
      ax_w_busy = 1;
      axil_awvalid = 1'b1;
      axil_awaddr = q.addr;
      axil_wvalid = 1'b1;
      axil_wdata = q.data;
      axil_wstrb = q.strb;
    end
    else begin
      ax_r = q;
      ax_r_busy = 1;
      axil_arvalid = 1'b1;
      axil_araddr = q.addr;
    end
  endfunction

  function void abort_access(AxiReq q);
    q.aborted = 1;
    q.done = 1;
    if (q.write && q.accepted)
      foreach (pw[n])
        if (pw[n].req == q) begin
          if (pw[n].kind != R_ST_HI) amb.push_back(pw[n]);
          pw.delete(n);
          break;
        end
  endfunction

  function void axi_step();
    AxiReq q;
    if (b_hold && rst_lite_n && (!axil_bvalid || axil_bresp !== b_hold_resp))
      fail("AXI4-Lite bvalid or bresp changed while bready was low");
    if (r_hold && rst_lite_n && (!axil_rvalid || axil_rresp !== r_hold_resp || axil_rdata !== r_hold_data))
      fail("AXI4-Lite rvalid, rresp or rdata changed while rready was low");
    if (aw_fire) axil_awvalid = 1'b0;
    if (w_fire) axil_wvalid = 1'b0;
    if (ar_fire) axil_arvalid = 1'b0;
    aw_fire = 0;
    w_fire = 0;
    ar_fire = 0;

    if (!rst_lite_n) begin
      axil_awvalid = 1'b0;
      axil_wvalid = 1'b0;
      axil_arvalid = 1'b0;
      if (ax_w != null) abort_access(ax_w);
      if (ax_r != null) abort_access(ax_r);
      ax_w = null;
      ax_w_busy = 0;
      ax_r = null;
      ax_r_busy = 0;
    end
    else if (!ax_w_busy && !ax_r_busy && ax_q.size() > 0) begin
      q = ax_q.pop_front();
      start_access(q);
      if (q.pair && ax_q.size() > 0) start_access(ax_q.pop_front());
    end
    if (!axil_awvalid) axil_awaddr = 16'(rnd());
    if (!axil_wvalid) axil_wdata = rnd();
    if (!axil_arvalid) axil_araddr = 16'(rnd());
    axil_bready = chance(bready_pct);
    axil_rready = chance(rready_pct);

    if (axil_awvalid && axil_awready) begin
      aw_fire = 1;
      ax_w.aw_done = 1;
    end
    if (axil_wvalid && axil_wready) begin
      w_fire = 1;
      ax_w.w_done = 1;
    end
    if (ax_w != null && ax_w.aw_done && ax_w.w_done && !ax_w.accepted) begin
      ax_w.accepted = 1;
      ax_w.t_acc = cyc;
      check_ready_rise(ax_w);
      on_write_accept(ax_w);
    end
    if (axil_arvalid && axil_arready) begin
      ar_fire = 1;
      ax_r.accepted = 1;
      ax_r.t_acc = cyc;
      check_ready_rise(ax_r);
      on_read_accept(ax_r);
    end
    if (axil_bvalid && rst_lite_n) begin
      if (!ax_w_busy || !ax_w.accepted) fail("AXI4-Lite bvalid with no write accepted");
      else if (ax_w.t_valid < 0) ax_w.t_valid = cyc;
    end
    if (axil_rvalid && rst_lite_n) begin
      if (!ax_r_busy || !ax_r.accepted) fail("AXI4-Lite rvalid with no read accepted");
      else if (ax_r.t_valid < 0) ax_r.t_valid = cyc;
    end
    if (axil_bvalid && axil_bready && ax_w != null && ax_w.accepted) begin
      ax_w.resp = axil_bresp;
      ax_w.t_resp = cyc;
      ax_w.done = 1;
      axi_progress = cyc;
      on_write_resp(ax_w);
      ax_w = null;
      ax_w_busy = 0;
    end
    if (axil_rvalid && axil_rready && ax_r != null && ax_r.accepted) begin
      ax_r.resp = axil_rresp;
      ax_r.rdata = axil_rdata;
      ax_r.t_resp = cyc;
      ax_r.done = 1;
      axi_progress = cyc;
      on_read_resp(ax_r);
      ax_r = null;
      ax_r_busy = 0;
    end
    b_hold = axil_bvalid && !axil_bready;
    b_hold_resp = axil_bresp;
    r_hold = axil_rvalid && !axil_rready;
    r_hold_resp = axil_rresp;
    r_hold_data = axil_rdata;
  endfunction

  // FRAME SOURCE

  Frame src_q[$];
  Frame src_cur;
  int   src_beat = 0;
  bit   src_busy = 0;
  bit   src_fire = 0;
  int   src_gap_pct = 0;
  int   src_stop_beats = -1;
  int   src_spacing = 0;       // idle cycles after every beat
  bit   src_pause = 0;
  bit   src_abandon = 0;
  longint src_wait = 0;
  int     src_delay = 0;

  function void accept_beat();
    bit last;
    last = src_beat == src_cur.bdata.size() - 1;
    src_cur.sent++;
    if (src_discarding) begin
      m_discarded++;
      if (last) src_discarding = 0;
      return;
    end
    if (src_beat == 0) begin
      src_cur.seq = hdr_count;
      hdr_count++;
      src_cur.t_hdr = cyc;
    end
    if (last) begin
      src_cur.t_last = cyc;
      acc_q.push_back(src_cur);
      if (acc_q.size() > MAX_OUTSTANDING)
        fail($sformatf("%0d frames accepted without a verdict, more than the verdict FIFO and two buffers hold", acc_q.size()));
    end
  endfunction

  function void source_step();
    if (src_fire) begin
      src_fire = 0;
      fin_tvalid = 1'b0;
      src_beat++;
      if (src_beat == src_cur.bdata.size()) begin
        src_cur = null;
        src_busy = 0;
      end
      else begin
        src_delay = src_spacing;
        if (src_beat == src_cur.bdata.size() - 1 && src_cur.tail_delay > src_delay) src_delay = src_cur.tail_delay;
      end
    end
    if (src_abandon) begin
      src_abandon = 0;
      src_cur = null;
      src_busy = 0;
      fin_tvalid = 1'b0;
    end
    // the source's state is kept in a flag because this Verilator drops a lone negated null test
    if (!src_busy && src_q.size() > 0 && !src_pause) begin
      src_cur = src_q.pop_front();
      src_busy = 1;
      src_beat = 0;
      src_cur.sent = 0;
      src_delay = src_cur.delay;
    end
    if (src_delay > 0) src_delay--;
    else if (src_cur != null && !fin_tvalid && !(src_stop_beats >= 0 && src_beat >= src_stop_beats)
        && !(src_gap_pct > 0 && chance(src_gap_pct))) begin
      fin_tvalid = 1'b1;
      fin_tdata = src_cur.bdata[src_beat];
      fin_tkeep = src_cur.bkeep[src_beat];
      fin_tlast = src_beat == src_cur.bdata.size() - 1;
    end
    if (!fin_tvalid) begin
      fin_tdata = {rnd(), rnd()};
      fin_tkeep = 8'(rnd());
      fin_tlast = rnd() % 2 == 1;
    end
    if (fin_tvalid && !fin_tready && rst_core_n) begin
      src_wait++;
      if (src_wait > 4000) begin
        fail("frame input stalled: fin_tready low for 4000 cycles with a beat waiting");
        src_wait = 0;
      end
    end
    else src_wait = 0;
    if (fin_tvalid && fin_tready) begin
      src_fire = 1;
      accept_beat();
    end
  endfunction

  // VERDICT AND ALERT SINKS

  int          vrd_mode = 0;       // 0 ready, 1 random bursts, 2 held low
  int          alt_mode = 0;
  bit          vrd_burst = 0;
  bit          alt_burst = 0;
  bit          vrd_hold = 0;
  logic [15:0] vrd_hold_data;
  bit          alt_hold = 0;
  logic [63:0] alt_hold_data;
  function bit ready_policy(int mode, ref bit burst);
    if (mode == 0) return 1;
    if (mode == 2) return 0;
    if (chance(burst ? 6 : 3)) burst = !burst;
    return burst ? 0 : chance(75);
  endfunction

  function void verdict_step();
    // outputs mean nothing before the power-up reset has reached them
    if (cyc < 4) begin
      vrd_ready = 1'b0;
      return;
    end
    if (vrd_hold && !core_held(cyc) && (!vrd_valid || vrd_data !== vrd_hold_data))
      fail($sformatf("vrd_valid or vrd_data changed while vrd_ready was low (held %04h)", vrd_hold_data));
    vrd_ready = ready_policy(vrd_mode, vrd_burst);
    if (!vrd_ready) vrd_low_last = cyc;
    vrd_hold = vrd_valid && !vrd_ready;
    vrd_hold_data = vrd_data;
    if (vrd_valid && $isunknown(vrd_data)) fail("vrd_data unknown with vrd_valid high");
    if (vrd_valid && vrd_ready) on_verdict(vrd_data, cyc);
  endfunction

  function void alert_step();
    if (cyc < 4) begin
      alt_tready = 1'b0;
      return;
    end
    if (alt_hold && !core_held(cyc) && (!alt_tvalid || alt_tdata !== alt_hold_data))
      fail($sformatf("alt_tvalid or alt_tdata changed while alt_tready was low (held %016h)", alt_hold_data));
    alt_tready = ready_policy(alt_mode, alt_burst);
    if (!alt_tready) alt_bp_seen = 1;
    alt_hold = alt_tvalid && !alt_tready;
    alt_hold_data = alt_tdata;
    if (alt_tvalid && $isunknown(alt_tdata)) fail("alt_tdata unknown with alt_tvalid high");
    if (alt_tvalid && alt_tlast !== 1'b1) fail("alt_tlast low on an alert beat");
    if (alt_tvalid && alt_tready) on_alert(alt_tdata, cyc);
  endfunction

  // PORT MONITOR

  function bit lite_edge(longint k);
    return k % 2 == 0;
  endfunction

  // The core takes its reset at the fourth edge (c0 + 3), so it is in reset from edge c0 + 4 on. After the release
  // takes effect at r0 + 3 it clears the state for 256 cycles, up to edge r0 + 258 at the earliest.
  function bit core_held(longint k);
    return (k >= core_c0 + 4 && k <= core_r0 + (bypass ? 0 : 3) + CLEAR_CYCLES - 1)
           || (k >= core_prev_c0 + 4 && k <= core_prev_end);
  endfunction

  // The slave takes its reset at the second clk_lite edge (l0 + 2), and leaves it at lr0 + 2. In test mode both
  // resets act at once.
  function bit lite_held(longint k);
    return k >= lite_l0 + 4 && k <= lite_r0 + (bypass ? 0 : 2);
  endfunction

  function void monitor_ports();
    if (cyc >= 6 && $isunknown({fin_tready, vrd_valid, alt_tvalid, alt_tlast, axil_awready, axil_wready, axil_bvalid,
                                axil_arready, axil_rvalid}))
      fail("a control output is unknown after reset");
    if (core_held(cyc)) begin
      if (fin_tready)
        fail($sformatf("fin_tready high at edge c0+%0d of a core reset (r0 %0d): no beat may be taken from the fourth edge until the state clear ends",
                       cyc - core_c0, core_r0 - core_c0));
      if (vrd_valid) fail($sformatf("vrd_valid high at edge c0+%0d of a core reset", cyc - core_c0));
      if (alt_tvalid) fail($sformatf("alt_tvalid high at edge c0+%0d of a core reset", cyc - core_c0));
    end
    if (lite_edge(cyc) && core_held(cyc) && (axil_awready || axil_wready || axil_arready))
      fail($sformatf("AXI4-Lite ready high at clk_lite edge c0+%0d of a core reset (r0 %0d): the readies must be low at every clk_lite edge after the fourth clk_core edge until the state clear ends",
                     cyc - core_c0, core_r0 - core_c0));
    if (lite_edge(cyc) && lite_held(cyc) && (axil_awready || axil_wready || axil_arready))
      fail($sformatf("AXI4-Lite ready high at clk_lite edge l0+%0d of a register interface reset (lr0 %0d)",
                     cyc - lite_l0, lite_r0 - lite_l0));
    if (lite_edge(cyc) && lite_held(cyc) && (axil_bvalid || axil_rvalid))
      fail($sformatf("an AXI4-Lite response valid at clk_lite edge l0+%0d of a register interface reset", cyc - lite_l0));
  endfunction

  // RESETS

  // Bookkeeping once a core reset has reached every output.
  function void model_core_reset();
    Frame  f;
    Result r;
    XGroup g;
    stat_resets++;
    while (acc_q.size() > 0) begin
      f = acc_q.pop_front();
      r = evaluate(f, pw.size());
      foreach (r.alerts[n]) begin
        exp_sig.push_back(r.alerts[n]);
        exp_opt.push_back(1);
      end
      for (int q = 0; q < 16; q++)
        if (r.pend[q] && r.xfail[q]) begin
          g = new;
          g.rule = q;
          g.ts = f.ts[27:0];
          g.alts.push_back(r.xalert[q]);
          g.none_ok = 1;
          g.t_v = cyc;
          xg.push_back(g);
        end
    end
    foreach (exp_opt[n]) exp_opt[n] = 1;
    foreach (xg[n]) xg[n].none_ok = 1;
    match_sig();
    match_cross();
    foreach (obs_sig[n]) fail($sformatf("alert %016h before a core reset matches no frame", obs_sig[n]));
    foreach (obs_x[n]) fail($sformatf("cross alert %016h before a core reset matches no rule evaluation", obs_x[n]));
    exp_sig.delete();
    exp_opt.delete();
    obs_sig.delete();
    obs_x.delete();
    obs_x_t.delete();
    xg.delete();
    xg_open = 0;

    while (pw.size() > 0 && pw[0].t_resp >= 0) apply_write(pw.pop_front());
    for (int n = 0; n < 512; n++) m_st[n] = 57'h0;
    hist_i.delete();
    hist_n.delete();
    hist_v.delete();
    stw_i.delete();
    stw_v.delete();
    stw_t.delete();
    for (int n = amb.size() - 1; n >= 0; n--)
      if (!survives_core_reset(amb[n].kind)) amb.delete(n);
    for (int q = 0; q < 16; q++) begin
      m_rindex[q] = 32'h0;
      m_rcoef[q] = 32'h0;
      m_rc[q] = 32'h0;
      m_rtol[q] = 32'h0;
      last_g[q] = null;
      rs_fail[q] = 0;
      rs_amb[q] = 0;
    end
    for (int s = 0; s < 32; s++) begin
      m_svld[s] = 0;
      m_sval[s] = 24'h0;
    end
    reg_staging = 32'h0;
    processed = 0;
    hdr_count = 0;
    clear_counters();
    cum_base = 0;
    last_alert_valid = 0;
    alt_bp_seen = alt_mode != 0;
    if (frame_cut()) src_discarding = 1;
  endfunction

  function bit frame_cut();
    return src_cur != null && src_cur.sent > 0 && src_cur.sent < src_cur.bdata.size();
  endfunction

  // Cycles in which both synchronized resets are asserted. The core reset counts from the second clk_core edge
  // (c0 + 1), where the slave sees it, to r0 + 1, and the register interface reset from l0 + 2 to lr0 + 2. Test
  // mode takes the port resets.
  function longint overlap_cycles();
    longint from;
    longint to;
    if (bypass) begin
      from = core_c0 > lite_p0 ? core_c0 : lite_p0;
      to = core_r0 < lite_p1 ? core_r0 : lite_p1;
    end
    else begin
      from = core_c0 + 1 > lite_l0 + 2 ? core_c0 + 1 : lite_l0 + 2;
      to = core_r0 + 1 < lite_r0 + 2 ? core_r0 + 1 : lite_r0 + 2;
    end
    return to > from ? to - from : 0;
  endfunction

  // An overlapping reset clears every frame table entry. Only the power-up reset also ends the dropping of a cut
  // frame, and the router then starts a new frame.
  function void model_overlap(bit power);
    while (pw.size() > 0 && pw[0].t_resp >= 0) apply_write(pw.pop_front());
    for (int n = 0; n < 256; n++) m_ft[n] = 32'h0;
    foreach (pw[n]) if (pw[n].kind == R_FT) pw[n].val = 64'h0;
    for (int n = amb.size() - 1; n >= 0; n--)
      if (amb[n].kind == R_FT) amb.delete(n);
    if (power) begin
      if (frame_cut()) src_abandon = 1;
      src_discarding = 0;
    end
  endfunction

  // Accesses are queued and run in order; reads are checked when they are answered.
  function AxiReq issue(bit write, logic [15:0] a, logic [31:0] d, logic [3:0] s, bit check);
    AxiReq q;
    q = new;
    q.write = write;
    q.addr = a;
    q.data = d;
    q.strb = s;
    q.check = check;
    ax_q.push_back(q);
    return q;
  endfunction

  function void wr(logic [15:0] a, logic [31:0] d);
    void'(issue(1, a, d, 4'hF, 1));
  endfunction

  function void wr_strb(logic [15:0] a, logic [31:0] d, logic [3:0] s);
    void'(issue(1, a, d, s, 1));
  endfunction

  function void rd_check(logic [15:0] a);
    void'(issue(0, a, 32'h0, 4'hF, 1));
  endfunction

  function void rd_expect(logic [15:0] a, logic [31:0] exp, logic [31:0] mask = 32'hFFFF_FFFF);
    AxiReq q;
    q = issue(0, a, 32'h0, 4'hF, 0);
    q.expect_on = 1;
    q.exp_data = exp;
    q.exp_mask = mask;
  endfunction

  function void rd_range(logic [15:0] a, longint lo, longint hi, string what);
    AxiReq q;
    q = issue(0, a, 32'h0, 4'hF, 0);
    q.range_on = 1;
    q.lo = lo;
    q.hi = hi;
    q.what = what;
  endfunction

  // TABLE WRITERS

  function logic [31:0] mk_ft(bit en, int bus, int first, int count, int reserved = 0);
    return {13'(reserved), 5'(count), 9'(first), 4'(bus), en};
  endfunction

  function logic [63:0] mk_desc(int start, int bits, bit big, bit sgn, int scale, int offset,
                                          bit range_en, bit rate_en, int reserved = 0);
    return {14'(reserved), rate_en, range_en, 16'(offset), 16'(scale), sgn, big, 5'(bits - 1), 9'(start)};
  endfunction

  function logic [63:0] mk_lim(int mn, int mx, int rate);
    return {16'(rate), 24'(mx), 24'(mn)};
  endfunction

  function void set_ft(int h, logic [31:0] e);
    wr(A_FT + 16'(4 * h), e);
  endfunction

  function void set_desc(int i, logic [63:0] d);
    wr(A_DESC + 16'(8 * i), d[31:0]);
    wr(A_DESC + 16'(8 * i + 4), d[63:32]);
  endfunction

  function void set_lim(int i, logic [63:0] l);
    wr(A_LIM + 16'(8 * i), l[31:0]);
    wr(A_LIM + 16'(8 * i + 4), l[63:32]);
  endfunction

  function void set_state(int i, bit valid, logic [31:0] ts, int value);
    wr(A_STATE + 16'(8 * i), {valid, 7'h00, 24'(value)});
    wr(A_STATE + 16'(8 * i + 4), ts);
  endfunction

  function void set_rule(int r, int x, int y, bit en, int a, int b, logic [31:0] c, logic [31:0] tol);
    wr(A_RULE + 16'(16 * r + 4), {16'(b), 16'(a)});
    wr(A_RULE + 16'(16 * r + 8), c);
    wr(A_RULE + 16'(16 * r + 12), tol);
    wr(A_RULE + 16'(16 * r), {en, 6'h00, 9'(y), 7'h00, 9'(x)});
  endfunction

  // FRAME BUILDERS

  logic [31:0] gen_ts = 32'h0000_1000;

  function Frame new_frame(logic [7:0] h, logic [3:0] bus, logic [31:0] ts);
    Frame f;
    f = new;
    f.handle = h;
    f.bus = bus;
    f.ts = ts;
    for (int n = 0; n < 72; n++) f.raw[n] = 8'(rnd());
    return f;
  endfunction

  function int top_keep(logic [7:0] keep);
    for (int b = 7; b >= 0; b--) if (keep[b]) return b + 1;
    return 0;
  endfunction

  function void build_beats(Frame f, int npay, logic [7:0] keep_last);
    logic [63:0] w;
    logic [31:0] e;
    f.npay = npay;
    f.overlong = npay > 8;
    f.bdata.delete();
    f.bkeep.delete();
    f.bdata.push_back({f.ts, 20'(rnd()), f.bus, f.handle});
    f.bkeep.push_back(npay == 0 ? keep_last : 8'(rnd()));
    for (int b = 0; b < npay; b++) begin
      for (int n = 0; n < 8; n++) w[8 * n +: 8] = b < 9 ? f.raw[8 * b + n] : 8'(rnd());
      f.bdata.push_back(w);
      f.bkeep.push_back(b == npay - 1 ? keep_last : 8'(rnd()));
    end
    if (npay == 0) f.nbytes = 0;
    else if (f.overlong) f.nbytes = 64;
    else f.nbytes = 8 * (npay - 1) + top_keep(keep_last);
    for (int n = 0; n < 64; n++) f.pay[n] = n < f.nbytes ? f.raw[n] : 8'h00;
    e = regv(R_FT, int'(f.handle));
    f.first = int'(e[13:5]);
    f.count = !e[0] ? 0 : e[18:14] > 5'd16 ? 16 : int'(e[18:14]);
  endfunction

  // Places a raw field as a descriptor reads it.
  function void put_field(Frame f, logic [63:0] d, longint unsigned raw);
    int start;
    int len;
    int k;
    int s;
    int wbit;
    int byte_i;
    start = int'(d[8:0]);
    len = int'(d[13:9]) + 1;
    k = start / 8;
    s = start % 8;
    for (int b = 0; b < len; b++) begin
      if (!d[14]) begin
        wbit = s + b;
        byte_i = k + wbit / 8;
      end
      else begin
        wbit = 40 - s - len + b;
        byte_i = k + 4 - wbit / 8;
      end
      if (byte_i < 72) f.raw[byte_i][wbit % 8] = raw[b];
    end
  endfunction

  function int need_bytes(logic [7:0] h);
    logic [31:0] e;
    logic [63:0] d;
    int          cnt;
    int          need;
    int          last;
    e = regv(R_FT, int'(h));
    cnt = e[18:14] > 5'd16 ? 16 : int'(e[18:14]);
    need = 0;
    for (int j = 0; j < cnt; j++) begin
      d = regv(R_DESC_HI, (int'(e[13:5]) + j) % 512);
      last = (int'(d[8:0]) + int'(d[13:9])) / 8 + 1;
      if (last > need) need = last;
    end
    return need;
  endfunction

  function logic [7:0] keep_for(int nb);
    logic [7:0] k;
    if (nb <= 0) return 8'h00;
    if (nb > 8) nb = 8;
    k = 8'(rnd()) & 8'((1 << (nb - 1)) - 1);
    k[nb - 1] = 1'b1;
    if (chance(25)) k = k | (8'(rnd()) & ~8'((1 << nb) - 1));
    return k;
  endfunction

  function logic [31:0] next_ts();
    int p;
    p = urange(0, 99);
    if (p < 35) gen_ts = gen_ts + 32'(urange(1, 40));
    else if (p < 55) gen_ts = gen_ts + 32'(urange(40, 70000));
    else if (p < 65) gen_ts = gen_ts;
    else if (p < 70) gen_ts = gen_ts + 32'hFFFF_0000 + 32'(urange(0, 'h1FFFF));
    else gen_ts = gen_ts + 32'(urange(1, 4));
    return gen_ts;
  endfunction

  // A frame for a handle of the current tables, mostly long enough, with some short and overlong ones.
  function Frame gen_frame(logic [7:0] h, int short_pct = 8, int over_pct = 3, int bus_pct = 4);
    Frame        f;
    logic [31:0] e;
    logic [3:0]  bus;
    int          need;
    int          npay;
    logic [7:0]  keep;
    bit          good;
    e = regv(R_FT, int'(h));
    bus = e[4:1];
    if (e[0] && chance(bus_pct)) bus = bus ^ 4'(urange(1, 15));
    good = e[0] && bus == e[4:1];
    need = good ? need_bytes(h) : urange(0, 64);
    npay = (need + 7) / 8;
    keep = npay > 0 ? keep_for(need - 8 * (npay - 1)) : 8'(rnd());
    if (need == 0 && chance(60)) begin
      npay = urange(1, 3);
      keep = 8'(rnd());
    end
    if (chance(short_pct)) begin
      npay = urange(0, npay);
      keep = 8'(rnd());
    end
    if (chance(over_pct)) begin
      npay = urange(9, 11);
      keep = 8'(rnd());
    end
    f = new_frame(h, bus, next_ts());
    build_beats(f, npay, keep);
    return f;
  endfunction

  // RANDOM TABLES

  logic [7:0] std_handles[$];
  int         rule_sig_lo = 0;
  int         rule_sig_hi = 127;

  function logic [63:0] rand_desc();
    int len;
    int start;
    int p;
    int scale;
    int offset;
    p = urange(0, 99);
    len = p < 30 ? 8 : p < 50 ? 16 : p < 60 ? 32 : urange(1, 32);
    p = urange(0, 99);
    start = p < 40 ? urange(0, 64 - len) : p < 80 ? urange(0, 192 - len) : urange(0, 512 - len);
    p = urange(0, 99);
    scale = p < 40 ? 256 : p < 60 ? urange(-300, 300) : int'(16'(rnd()));
    p = urange(0, 99);
    offset = p < 40 ? 0 : p < 80 ? urange(-2000, 2000) : int'(16'(rnd()));
    return mk_desc(start, len, chance(40), chance(50), scale, offset, chance(70), chance(60), int'(14'(rnd())));
  endfunction

  function logic [63:0] rand_lim();
    int mn;
    int mx;
    int rate;
    int p;
    p = urange(0, 99);
    if (p < 30) begin
      mn = -8388608;
      mx = 8388607;
    end
    else begin
      mn = urange(-1000000, 1000000);
      mx = mn + urange(0, 2000000);
      if (chance(10)) mx = mn - 1;
    end
    p = urange(0, 99);
    rate = p < 30 ? 65535 : p < 60 ? urange(0, 100) : p < 70 ? 0 : urange(0, 65535);
    return mk_lim(mn, mx, rate);
  endfunction

  function void config_signal(int i);
    set_desc(i, rand_desc());
    set_lim(i, rand_lim());
  endfunction

  function void setup_std(int nh, int nrules);
    logic [7:0] h;
    bit         dup;
    int         first;
    int         count;
    int         x;
    int         y;
    int         p;
    logic [31:0] tol;
    for (int i = 0; i < 128; i++) config_signal(i);
    for (int i = 500; i < 512; i++) config_signal(i);
    std_handles.delete();
    for (int n = 0; n < nh; n++) begin
      do begin
        h = 8'(rnd());
        dup = 0;
        foreach (std_handles[m]) if (std_handles[m] == h) dup = 1;
      end while (dup);
      std_handles.push_back(h);
      first = urange(0, 111);
      count = urange(1, 16);
      if (chance(30)) count = 16;
      if (n < 2) count = 0;
      if (n == 2) first = 505;
      if (n == 3) count = 16 + urange(1, 15);
      set_ft(int'(h), mk_ft(n != 4, urange(0, 15), first, count, int'(13'(rnd()))));
    end
    for (int r = 0; r < nrules; r++) begin
      x = urange(0, 127);
      y = chance(15) ? x : urange(0, 127);
      p = urange(0, 99);
      tol = p < 20 ? 32'h0 : p < 60 ? 32'(urange(0, 1 << 28)) : p < 90 ? rnd() : 32'hFFFF_FFFF;
      set_rule(r, x, y, chance(90), int'(16'(rnd())), int'(16'(rnd())), rnd(), tol);
    end
  endfunction

  function logic [7:0] pick_handle();
    return std_handles[urange(0, std_handles.size() - 1)];
  endfunction

  // FIGURES

  function void print_figures(longint t_start, longint t_end, int skip);
    longint gap;
    longint max_gap;
    real    mean;
    max_gap = 0;
    for (int n = skip + 1; n < vrd_times.size(); n++) begin
      gap = vrd_times[n] - vrd_times[n - 1];
      if (gap > max_gap) max_gap = gap;
    end
    mean = vrd_times.size() > skip + 1
           ? real'(vrd_times[vrd_times.size() - 1] - vrd_times[skip]) / real'(vrd_times.size() - 1 - skip) : 0.0;
    $display("FIGURE frame_cycles %0d", max_gap);
    $display("FIGURE frame_cycles_mean %0.2f", mean);
    $display("FIGURE verdict_latency_cycles %0d", max_latency);
    $display("FIGURE cross_pass_cycles %0d", max_cross_pass);
    $display("FIGURE workload_start_ns %0.1f", real'(t_start) * 2.0 * half_ns);
    $display("FIGURE workload_end_ns %0.1f", real'(t_end) * 2.0 * half_ns);
    if (max_gap > MAX_FRAME_CYCLES)
      fail($sformatf("back-to-back 16-signal frames took %0d cycles between verdicts, over %0d", max_gap, MAX_FRAME_CYCLES));
    if (max_latency > MAX_LATENCY) fail($sformatf("verdict latency %0d over %0d", max_latency, MAX_LATENCY));
    if (max_cross_pass > MAX_CROSS_PASS)
      fail($sformatf("cross alert %0d cycles after its frame's verdict, over %0d", max_cross_pass, MAX_CROSS_PASS));
    if (max_cross_pass < 0) fail("no cross alert measured in the workload");
  endfunction

  // TEST: TABLE, STATE AND RULE WRITES DURING TRAFFIC

  bit avoid_sig[512];
  bit gen_run = 0;

  function bit frame_touches(Frame f, int i);
    return f.count > 0 && ((i - f.first + 512) % 512) < f.count;
  endfunction

  function bit in_flight(int i);
    if (src_cur != null && frame_touches(src_cur, i)) return 1;
    foreach (src_q[n]) if (frame_touches(src_q[n], i)) return 1;
    foreach (acc_q[n]) if (frame_touches(acc_q[n], i)) return 1;
    return 0;
  endfunction

  function bit handle_free(logic [7:0] h);
    logic [31:0] e;
    int          cnt;
    e = regv(R_FT, int'(h));
    cnt = e[18:14] > 5'd16 ? 16 : int'(e[18:14]);
    for (int j = 0; j < cnt; j++) if (avoid_sig[(int'(e[13:5]) + j) % 512]) return 0;
    return 1;
  endfunction

  // TEST: CROSS RULES

  // Sets signal i of a frame to a scaled value (signals of the cross test have scale 1.0 and no offset).
  function void put_value(Frame f, int i, longint value);
    put_field(f, regv(R_DESC_HI, i), longint'(value) & 64'hFFFF_FFFF);
  endfunction

  function void rebuild(Frame f, int npay);
    build_beats(f, npay, 8'hFF);
  endfunction

  function void send_pair(int n, longint v0, longint v1);
    Frame f;
    f = new_frame(8'h21 + 8'(n), 4'd1, next_ts());
    put_value(f, 2 * n, v0);
    put_value(f, 2 * n + 1, v1);
    rebuild(f, n + 1);
    src_q.push_back(f);
  endfunction

  function void send_one(int i, longint v);
    Frame f;
    f = new_frame(8'h30 + 8'(i - 16), 4'd1, next_ts());
    put_value(f, i, v);
    rebuild(f, 1);
    src_q.push_back(f);
  endfunction

  // one signal of 0..23 in a frame of its own
  function Frame single(int i, longint v);
    Frame f;
    f = new_frame(i < 16 ? 8'h50 + 8'(i) : 8'h30 + 8'(i - 16), 4'd1, next_ts());
    put_value(f, i, v);
    rebuild(f, i < 16 ? i / 2 + 1 : 1);
    return f;
  endfunction

  function void send_long(longint v[16]);
    Frame f;
    f = new_frame(8'h20, 4'd1, next_ts());
    for (int j = 0; j < 16; j++) put_value(f, j, v[j]);
    rebuild(f, 8);
    src_q.push_back(f);
  endfunction

  // TEST: RESETS IN TRAFFIC

  function void restore_rules();
    for (int r = 0; r < 8; r++)
      set_rule(r, urange(0, 127), urange(0, 127), 1, int'(16'(rnd())), int'(16'(rnd())), rnd(), 32'(urange(0, 1 << 30)));
  endfunction

  function void restore_ft();
    for (int n = 0; n < std_handles.size(); n++)
      set_ft(int'(std_handles[n]), mk_ft(n != 4, urange(0, 15), urange(0, 111), n < 2 ? 0 : urange(1, 16)));
  endfunction

  // One clk_core period, at its falling edge: outputs are stable and inputs are driven for the next rising edge.
  function void tick(bit lite_edge_next);
    cyc = cyc + 1;
    monitor_ports();
    source_step();
    verdict_step();
    alert_step();
    if (lite_edge_next) axi_step();
    if (cyc > cycle_limit) begin
      fail($sformatf("watchdog: run passed %0d cycles", cycle_limit));
      finish_run();
    end
    if (errors > 20000) finish_run();
  endfunction

endclass

module lionrock_spc_tb;
  // PORTS

  logic        clk_core = 1'b0;
  logic        clk_lite = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_lite_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = 8'h00;
  wire  [7:0]  scan_out;
  logic        fin_tvalid = 1'b0;
  wire         fin_tready;
  logic [63:0] fin_tdata = 64'h0;
  logic [7:0]  fin_tkeep = 8'h00;
  logic        fin_tlast = 1'b0;
  wire         vrd_valid;
  logic        vrd_ready = 1'b0;
  wire  [15:0] vrd_data;
  wire         alt_tvalid;
  logic        alt_tready = 1'b0;
  wire  [63:0] alt_tdata;
  wire         alt_tlast;
  logic        axil_awvalid = 1'b0;
  wire         axil_awready;
  logic [15:0] axil_awaddr = 16'h0;
  logic        axil_wvalid = 1'b0;
  wire         axil_wready;
  logic [31:0] axil_wdata = 32'h0;
  logic [3:0]  axil_wstrb = 4'h0;
  wire         axil_bvalid;
  logic        axil_bready = 1'b0;
  wire  [1:0]  axil_bresp;
  logic        axil_arvalid = 1'b0;
  wire         axil_arready;
  logic [15:0] axil_araddr = 16'h0;
  wire         axil_rvalid;
  logic        axil_rready = 1'b0;
  wire  [31:0] axil_rdata;
  wire  [1:0]  axil_rresp;

  lionrock_spc dut (
    .clk_core     (clk_core),
    .clk_lite     (clk_lite),
    .rst_core_n   (rst_core_n),
    .rst_lite_n   (rst_lite_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .fin_tvalid   (fin_tvalid),
    .fin_tready   (fin_tready),
    .fin_tdata    (fin_tdata),
    .fin_tkeep    (fin_tkeep),
    .fin_tlast    (fin_tlast),
    .vrd_valid    (vrd_valid),
    .vrd_ready    (vrd_ready),
    .vrd_data     (vrd_data),
    .alt_tvalid   (alt_tvalid),
    .alt_tready   (alt_tready),
    .alt_tdata    (alt_tdata),
    .alt_tlast    (alt_tlast),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp)
  );

  // CLOCKS

  string  test_name = "workload";
  int     seed = 1;
  real    half_ns = 6.4;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) half_ns = period / 2.0;
    forever begin
      #(half_ns);
      clk_core = ~clk_core;
      if (clk_core) clk_lite = ~clk_lite;
    end
  end

  // Every bench action happens at the clk_core falling edge, where the outputs are stable.
  always @(negedge clk_core) begin
    if (!tb.finished) begin
      tb.fin_tready = fin_tready;
      tb.vrd_valid = vrd_valid;
      tb.vrd_data = vrd_data;
      tb.alt_tvalid = alt_tvalid;
      tb.alt_tdata = alt_tdata;
      tb.alt_tlast = alt_tlast;
      tb.axil_awready = axil_awready;
      tb.axil_wready = axil_wready;
      tb.axil_bvalid = axil_bvalid;
      tb.axil_bresp = axil_bresp;
      tb.axil_arready = axil_arready;
      tb.axil_rvalid = axil_rvalid;
      tb.axil_rdata = axil_rdata;
      tb.axil_rresp = axil_rresp;
      tb.rst_core_n = rst_core_n;
      tb.rst_lite_n = rst_lite_n;
      tb.tick(!clk_lite);
      fin_tvalid = tb.fin_tvalid;
      fin_tdata = tb.fin_tdata;
      fin_tkeep = tb.fin_tkeep;
      fin_tlast = tb.fin_tlast;
      vrd_ready = tb.vrd_ready;
      alt_tready = tb.alt_tready;
      axil_awvalid = tb.axil_awvalid;
      axil_awaddr = tb.axil_awaddr;
      axil_wvalid = tb.axil_wvalid;
      axil_wdata = tb.axil_wdata;
      axil_wstrb = tb.axil_wstrb;
      axil_bready = tb.axil_bready;
      axil_arvalid = tb.axil_arvalid;
      axil_araddr = tb.axil_araddr;
      axil_rready = tb.axil_rready;
    end
  end

  // the first clk_core edge from now on; the caller keeps clear of the edges
  function automatic longint next_edge();
    return clk_core ? tb.cyc + 1 : tb.cyc;
  endfunction

  // moves a time away from the clk_core edges, so that no port changes together with a clock
  function automatic real off_edge(real t);
    real phase;
    phase = t - 2.0 * half_ns * $floor(t / (2.0 * half_ns));
    if (phase < 0.05 || (phase > half_ns - 0.05 && phase < half_ns + 0.05) || phase > 2.0 * half_ns - 0.05) return t + 0.1;
    return t;
  endfunction

  // Asserts either reset or both, offset_ns after a clk_core falling edge, for len_ns.
  task automatic reset_pulse(bit core, bit lite, real len_ns = 51.2, real offset_ns = 1.0);
    longint first;
    longint last;
    longint overlap;
    offset_ns = off_edge(offset_ns);
    len_ns = off_edge(offset_ns + len_ns) - offset_ns;
    @(negedge clk_core);
    #(offset_ns);
    first = next_edge();
    if (core) begin
      rst_core_n = 1'b0;
      if (tb.core_r0 != NEVER) begin
        tb.core_prev_c0 = tb.core_c0;
        tb.core_prev_end = tb.core_r0 + (tb.bypass ? 0 : 3) + CLEAR_CYCLES - 1;
      end
      tb.core_c0 = first;
      tb.core_r0 = NEVER;
      tb.ready_watch = 1;
    end
    if (lite) begin
      rst_lite_n = 1'b0;
      tb.lite_l0 = first + first % 2;
      tb.lite_r0 = NEVER;
      tb.lite_p0 = first;
      tb.lite_p1 = NEVER;
    end
    fork
      begin
        #(len_ns);
        last = next_edge();
        if (core) begin
          rst_core_n = 1'b1;
          tb.core_r0 = last;
        end
        if (lite) begin
          rst_lite_n = 1'b1;
          tb.lite_r0 = last + last % 2;
          tb.lite_p1 = last;
        end
      end
      begin
        while (tb.cyc < first + 5) @(negedge clk_core);
        if (core) tb.model_core_reset();
      end
    join

    // Overlap with a register interface reset, which may come from another call. One that starts after the core
    // reset is released cannot overlap it.
    if (core) begin
      while (tb.lite_r0 == NEVER) @(negedge clk_core);
      overlap = tb.overlap_cycles();
      if (overlap > 0) tb.model_overlap(overlap >= POWER_UP_CYCLES);
    end
  endtask

  // REGISTER ACCESS TASKS

  task automatic wait_done(AxiReq q);
    longint t0;
    t0 = tb.cyc;
    while (!q.done) begin
      @(posedge clk_core);
      if (tb.cyc - t0 > 3000) begin
        tb.fail($sformatf("AXI4-Lite access to %04h timed out", q.addr));
        q.done = 1;
      end
    end
  endtask

  task automatic axi_sync();
    tb.axi_progress = tb.cyc;
    while (tb.ax_q.size() > 0 || tb.ax_w != null || tb.ax_r != null) begin
      @(posedge clk_core);
      if (tb.cyc - tb.axi_progress > 3000) begin
        tb.fail("AXI4-Lite accesses stopped completing");
        return;
      end
    end
  endtask

  // WAITS

  task automatic settle_sync();
    axi_sync();
    tb.settle();
  endtask

  task automatic cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  task automatic wait_frames(int limit = 40000);
    longint t0;
    t0 = tb.cyc;
    while (tb.src_q.size() > 0 || tb.src_cur != null || tb.acc_q.size() > 0) begin
      @(posedge clk_core);
      if (tb.cyc - t0 > limit) begin
        tb.fail($sformatf("traffic did not finish within %0d cycles (%0d frames waiting, %0d without verdict)",
                       limit, tb.src_q.size(), tb.acc_q.size()));
        return;
      end
    end
  endtask

  task automatic drain();
    int     calm;
    longint t0;
    tb.vrd_mode = 0;
    tb.alt_mode = 0;
    axi_sync();
    wait_frames();
    calm = 0;
    t0 = tb.cyc;
    while (calm < 48) begin
      @(posedge clk_core);
      calm = alt_tvalid || vrd_valid ? 0 : calm + 1;
      if (tb.cyc - t0 > 20000) begin
        tb.fail("alerts did not drain");
        return;
      end
    end
    axi_sync();
  endtask

  // Everything at rest: compares every counter, STATUS, the last alert and RULE_STATE with the model.
  task automatic check_quiet();
    logic [31:0] rs;
    logic [31:0] rsmask;
    drain();
    tb.settle();
    tb.account_alerts();
    for (int n = 0; n <= C_FAILED; n++) tb.rd_expect(A_COUNT + 16'(4 * n), 32'(tb.m_cnt[n]));
    tb.rd_range(A_COUNT + 16'(4 * C_CROSS), tb.tot_cross_min, tb.tot_cross_max, "CROSS_FAILS");
    tb.rd_expect(A_COUNT + 16'(4 * C_ALERTS), 32'(tb.alerts_seen));
    tb.rd_range(A_COUNT + 16'(4 * C_DROPPED), tb.drop_sig + tb.tot_drop_min, tb.drop_sig + tb.tot_drop_max, "DROPPED");
    tb.rd_expect(A_COUNT + 16'(4 * C_DISCARDED), 32'(tb.m_discarded));
    tb.rd_expect(A_STATUS, 32'h3);
    if (tb.last_alert_valid) begin
      tb.rd_expect(A_ALERT_LO, tb.last_alert[31:0]);
      tb.rd_expect(A_ALERT_HI, tb.last_alert[63:32]);
    end
    rs = 32'h0;
    rsmask = 32'hFFFF_FFFF;
    for (int q = 0; q < 16; q++) begin
      rs[q] = tb.rs_fail[q];
      rs[16 + q] = tb.m_svld[2 * q] && tb.m_svld[2 * q + 1];
      if (tb.rs_amb[q]) rsmask[q] = 1'b0;
    end
    tb.rd_expect(A_RULE_STATE, rs, rsmask);
    axi_sync();
  endtask

  task automatic check_states(int lo, int hi);
    for (int i = lo; i <= hi; i++) begin
      tb.rd_expect(A_STATE + 16'(8 * i), tb.st_to_reg(tb.m_st[i])[31:0]);
      tb.rd_expect(A_STATE + 16'(8 * i + 4), tb.st_to_reg(tb.m_st[i])[63:32]);
    end
    axi_sync();
  endtask

  task automatic power_up(real len_ns = POWER_UP_NS);
    reset_pulse(1, 1, len_ns, 1.0);
    tb.rd_expect(A_ID, ID_VALUE);
    axi_sync();
  endtask

  // test_mode is static at the ports, so it changes only while both resets are asserted: halfway through a
  // power-up reset, at a falling clk_core edge. Changed at a rising edge while the block runs, it made the frame
  // table clear start in the gate-level simulation (a race with the clock, and in the netlist a hazard of the
  // reset selection). The model takes the mode in which the block leaves the reset.
  task automatic switch_test_mode(bit on);
    fork
      reset_pulse(1, 1, POWER_UP_NS, 1.0);
      begin
        #(POWER_UP_NS / 2.0);
        @(negedge clk_core);
        if (rst_core_n !== 1'b0 || rst_lite_n !== 1'b0)
          tb.fail("test_mode would change outside a power-up reset");
        test_mode = on;
        tb.bypass = on;
      end
    join
    tb.rd_expect(A_ID, ID_VALUE);
    axi_sync();
  endtask

  // TEST: SUSTAINED WORKLOAD

  task automatic t_workload();
    int          width;
    int          i;
    int          h;
    int          fj;
    int          s;
    logic [63:0] d;
    Frame        f;
    longint      t_start;
    longint      t_end;
    int          nframes;
    nframes = 240;
    tb.cross_drop_ok = 0;
    tb.rd_expect(A_CONFIG, CONFIG_VALUE);
    for (h = 0; h < 8; h++) begin
      width = 4 * (h + 1);
      for (int j = 0; j < 16; j++) begin
        i = 16 * h + j;
        if (j < 2) d = tb.mk_desc(j * width, width, 0, 0, 256, 0, 1, 1);
        else d = tb.mk_desc(j * width, width, tb.chance(50), tb.chance(50), tb.urange(-4096, 4096), tb.urange(-3000, 3000), 1, 1,
                         int'(14'(tb.rnd())));
        tb.set_desc(i, d);
        tb.set_lim(i, tb.mk_lim(-8388608, 8388607, 65535));
      end
      tb.set_ft(8'h60 + h, tb.mk_ft(1, h, 16 * h, 16));
    end

    // rule r watches signal r/8 of handle r%8; a frame makes exactly one of its two rules fail
    for (int r = 0; r < 16; r++) begin
      s = 16 * (r % 8) + r / 8;
      tb.set_rule(r, s, s, 1, 16'h0080, 16'h0080, 32'h0, 32'(7 * 256));
    end
    axi_sync();
    tb.settle();

    tb.vrd_mode = 0;
    tb.alt_mode = 0;
    tb.src_gap_pct = 0;
    tb.vrd_times.delete();
    tb.max_latency = 0;
    tb.max_cross_pass = -1000;
    cycles(20);
    t_start = tb.cyc;
    for (int n = 0; n < nframes; n++) begin
      h = tb.urange(0, 7);
      width = 4 * (h + 1);
      f = tb.new_frame(8'h60 + 8'(h), 4'(h), 32'(1000 + 300 * n));
      fj = tb.urange(0, 1);
      tb.put_field(f, tb.regv(R_DESC_HI, 16 * h + fj), longint'(tb.urange(8, width >= 31 ? 32'h7FFF_FFFF : (1 << width) - 1)));
      tb.put_field(f, tb.regv(R_DESC_HI, 16 * h + 1 - fj), longint'(tb.urange(0, 7)));
      tb.build_beats(f, h + 1, 8'hFF);
      tb.src_q.push_back(f);
    end
    wait_frames();
    t_end = tb.cyc;
    drain();
    tb.print_figures(t_start, t_end, 4);
    check_quiet();
    if (tb.m_cnt[C_FRAMES] != nframes || tb.m_cnt[C_SIGNALS] != 16 * nframes)
      tb.fail($sformatf("workload checked %0d frames and %0d signals", tb.m_cnt[C_FRAMES], tb.m_cnt[C_SIGNALS]));
    if (tb.alerts_seen != nframes) tb.fail($sformatf("workload raised %0d alerts, expected one per frame", tb.alerts_seen));
    check_states(0, 17);
  endtask

  // TEST: RANDOM TRAFFIC WITH BACKPRESSURE

  task automatic t_random();
    logic [7:0]  h;
    int          p;
    int          nframes;
    AxiReq       q;
    bit          vfull;
    bit          afull;
    nframes = 360;
    tb.cross_drop_ok = 1;
    tb.setup_std(20, 10);
    axi_sync();
    tb.settle();
    tb.vrd_mode = 1;
    tb.alt_mode = 1;
    tb.src_gap_pct = 15;
    tb.bready_pct = 70;
    tb.rready_pct = 70;
    tb.check_latency = 0;
    for (int n = 0; n < nframes; ) begin
      p = tb.urange(0, 99);
      if (p < 10) begin
        for (int m = tb.urange(3, 5); m > 0; m--) begin
          tb.src_q.push_back(tb.gen_frame(tb.std_handles[tb.urange(0, 1)]));
          n++;
        end
      end
      else if (p < 22) begin
        h = tb.pick_handle();
        for (int m = tb.urange(2, 4); m > 0; m--) begin
          tb.src_q.push_back(tb.gen_frame(h));
          n++;
        end
      end
      else begin
        tb.src_q.push_back(tb.gen_frame(tb.pick_handle()));
        n++;
      end
    end

    // reads while the frames run
    for (int n = 0; n < 40 && tb.src_q.size() > 40; n++) begin
      cycles(tb.urange(20, 120));
      p = tb.urange(0, 99);
      if (p < 40) tb.rd_check(A_COUNT + 16'(4 * tb.urange(0, 5)));
      else if (p < 80) tb.rd_check(A_STATE + 16'(8 * tb.urange(0, 127) + 4 * tb.urange(0, 1)));
      else if (p < 90) tb.rd_check(A_STATUS);
      else tb.rd_check(A_DESC + 16'(8 * tb.urange(0, 127)));
    end

    // both streams held: the FIFOs fill and report it
    tb.vrd_mode = 2;
    tb.alt_mode = 2;
    cycles(200);
    vfull = vrd_valid;
    afull = alt_tvalid;
    q = tb.issue(0, A_STATUS, 32'h0, 4'hF, 1);
    wait_done(q);
    if (vfull && q.rdata[1]) tb.fail("STATUS reports the verdict FIFO empty while a verdict waits");
    if (afull && q.rdata[0]) tb.fail("STATUS reports the alert FIFO empty while an alert waits");
    if (!vfull) tb.fail("no verdict waiting after 200 cycles of vrd_ready low");
    tb.vrd_mode = 1;
    tb.alt_mode = 1;
    wait_frames();
    check_quiet();
    check_states(0, 127);
    check_states(500, 511);
  endtask

  task automatic gen_background(int nframes, logic [7:0] special, logic [3:0] special_bus, int special_pct);
    logic [7:0] h;
    Frame       f;
    for (int n = 0; n < nframes && tb.gen_run; n++) begin
      while (tb.src_q.size() >= 2) @(posedge clk_core);
      if (special_pct > 0 && tb.chance(special_pct)) begin
        f = tb.new_frame(special, special_bus, tb.next_ts());
        tb.build_beats(f, tb.urange(0, 2), 8'(tb.rnd()));
      end
      else begin
        do h = tb.pick_handle(); while (!tb.handle_free(h));
        f = tb.gen_frame(h, 5, 2, 3);
      end
      tb.src_q.push_back(f);
    end
  endtask

  task automatic rewrite_signals(int lo, int hi);
    for (int i = lo; i <= hi; i++) tb.avoid_sig[i] = 1;
    for (int i = lo; i <= hi; i++) while (tb.in_flight(i)) @(posedge clk_core);
    for (int i = lo; i <= hi; i++) tb.config_signal(i);
    axi_sync();
    for (int i = lo; i <= hi; i++) tb.avoid_sig[i] = 0;
  endtask

  // Two frames of one signal run each other's state update close: the second frame's first signal is read while
  // the first frame's update of it is written, when the first frame ends with that signal and one more, and one
  // idle cycle follows its frame-end slot. The first frame carries 16 signals so that the second can wait at the
  // input, and the delay of the second frame's last beat sets the idle cycles between them. A register state
  // write may ride the first frame's slot.
  function automatic Frame pair_frame(logic [7:0] h, int sig, int value, logic [31:0] ts);
    Frame f;
    f = tb.new_frame(h, 4'd3, ts);
    tb.put_field(f, tb.regv(R_DESC_HI, sig), 64'(value));
    tb.build_beats(f, 5, 8'hFF);
    return f;
  endfunction

  // With the signal's last entry (p, tp), rate 1, a at tp + 1000, b 10 units later and the write at a's time
  // with b's value: a passes unless the write came first, b fails unless the write came between them, and a
  // stale read of the signal passes b.
  task automatic state_pair(int lead, int tail, int w, bit with_write, int sig, output longint spacing);
    Frame        a;
    Frame        b;
    longint      p;
    logic [31:0] tp;
    longint      va;
    longint      vb;
    tb.settle();
    p = tb.s24(tb.m_st[sig][23:0]);
    tp = tb.m_st[sig][55:24];
    va = p < 0 ? p + 500 : p - 500;
    vb = va < 0 ? va + 100 : va - 100;
    a = pair_frame(lead == 0 ? 8'hB1 : 8'hB3, sig, int'(va), tp + 1000);
    b = pair_frame(8'hB0, sig, int'(vb), tp + 1010);
    b.tail_delay = tail;
    if (with_write) tb.wr(A_STATE + 16'(8 * sig), {1'b1, 7'h00, 24'(vb)});
    axi_sync();
    tb.src_q.push_back(a);
    tb.src_q.push_back(b);
    if (with_write) begin
      while (a.sent < a.bdata.size()) @(posedge clk_core);
      repeat (w) @(posedge clk_core);
      tb.wr(A_STATE + 16'(8 * sig + 4), tp + 1000);
    end
    wait_frames();
    axi_sync();
    spacing = b.t_vrd - a.t_vrd;
    tb.settle();
    check_states(sig, sig);
  endtask

  task automatic state_sequence();
    int     sig;
    int     count[24];
    int     hits[2];
    bit     near[2][32];
    longint spacing;
    string  line;
    sig = 300;
    for (int i = sig - 15; i <= sig + 1; i++) begin
      tb.set_desc(i, tb.mk_desc(16 * (i - sig + 15), 16, 0, 1, 256, 0, 0, i == sig));
      tb.set_lim(i, tb.mk_lim(-8388608, 8388607, 1));
    end
    tb.set_ft(8'hB0, tb.mk_ft(1, 3, sig, 2));
    tb.set_ft(8'hB1, tb.mk_ft(1, 3, sig - 14, 16));
    tb.set_ft(8'hB3, tb.mk_ft(1, 3, sig - 15, 16));
    tb.set_state(sig, 1, 32'h0010_0000, 1000);
    settle_sync();
    foreach (count[n]) count[n] = 0;
    hits = '{0, 0};
    for (int lead = 0; lead < 2; lead++)
      for (int tail = 0; tail < 32; tail++) begin
        state_pair(lead, tail, 0, 0, sig, spacing);
        near[lead][tail] = spacing == 4 || spacing == 5;
        if (spacing == 4 && tail > 0) near[lead][tail - 1] = 1;
        if (spacing >= 0 && spacing < 24) count[spacing]++;
        if (spacing == 4 && lead == 0) hits[0]++;
      end
    for (int lead = 0; lead < 2; lead++)
      for (int tail = 0; tail < 32; tail++) begin
        if (!near[lead][tail]) continue;
        for (int w = 0; w < 24; w += 2) begin
          state_pair(lead, tail, w, 1, sig, spacing);
          if (spacing == 4 && lead == 0) hits[1]++;
        end
      end
    line = "";
    foreach (count[n]) if (count[n] > 0) line = {line, $sformatf(" %0d:%0d", n, count[n])};
    $display("NOTE verdict spacing of frame pairs (cycles:pairs)%s; one idle cycle reached %0d times without and %0d with a state write",
             line, hits[0], hits[1]);
    if (hits[0] == 0 || hits[1] == 0)
      tb.fail("the frame, slot, idle cycle, frame sequence on one signal was not reached");
    check_quiet();
  endtask

  task automatic t_tables();
    logic [7:0]  hx;
    logic [7:0]  hs;
    logic [7:0]  h;
    int          sig;
    int          i;
    int          j;
    Frame        f;
    logic [31:0] e;
    logic [63:0] dl;
    tb.setup_std(16, 8);
    axi_sync();
    tb.settle();
    tb.vrd_mode = 0;
    tb.alt_mode = 0;
    tb.cross_drop_ok = 1;

    // frame table entry rewritten under frames that carry the handle: count 0, bus toggled
    hx = 8'hE7;
    tb.set_ft(int'(hx), tb.mk_ft(1, 3, 0, 0));
    axi_sync();
    tb.gen_run = 1;
    fork
      gen_background(90, hx, 4'd3, 35);
      begin
        for (int n = 0; n < 10; n++) begin
          cycles(tb.urange(10, 60));
          tb.set_ft(int'(hx), tb.mk_ft(1, n % 2 == 0 ? 9 : 3, 0, 0, n));
        end
        tb.rd_check(A_FT + 16'(4 * hx));
      end
    join
    wait_frames();

    // descriptors, limits and frame table runs rewritten between the frames that use them
    tb.gen_run = 1;
    fork
      gen_background(120, 8'h00, 4'h0, 0);
      begin
        for (int n = 0; n < 5; n++) begin
          cycles(tb.urange(10, 80));
          i = tb.urange(0, 120);
          rewrite_signals(i, i + tb.urange(0, 6));
          tb.rd_check(A_DESC + 16'(8 * i));
          tb.rd_check(A_LIM + 16'(8 * i + 4));
        end
        // the high word takes the staged low word of any entry
        cycles(tb.urange(5, 40));
        i = tb.urange(0, 127);
        j = tb.urange(0, 127);
        tb.avoid_sig[i] = 1;
        tb.avoid_sig[j] = 1;
        while (tb.in_flight(i) || tb.in_flight(j)) @(posedge clk_core);
        dl = tb.rand_desc();
        tb.wr(A_DESC + 16'(8 * i), dl[31:0]);
        tb.wr(A_LIM + 16'(8 * j + 4), tb.rnd());
        tb.rd_check(A_LIM + 16'(8 * j));
        tb.rd_check(A_LIM + 16'(8 * j + 4));
        tb.rd_check(A_DESC + 16'(8 * i));
        tb.wr(A_LIM + 16'(8 * j), dl[31:0] ^ 32'h00FF_00FF);
        tb.wr(A_LIM + 16'(8 * j), tb.rand_lim());
        tb.wr(A_DESC + 16'(8 * j + 4), dl[63:32]);
        tb.wr(A_DESC + 16'(8 * j + 4), dl[63:32] ^ 32'h0001_0000);
        tb.rd_check(A_DESC + 16'(8 * j));
        axi_sync();
        tb.avoid_sig[i] = 0;
        tb.avoid_sig[j] = 0;
        // a run moved while other frames pass
        h = tb.std_handles[5];
        e = tb.regv(R_FT, int'(h));
        for (int m = 0; m < 16; m++) tb.avoid_sig[(int'(e[13:5]) + m) % 512] = 1;
        for (int m = 0; m < 16; m++) while (tb.in_flight((int'(e[13:5]) + m) % 512)) @(posedge clk_core);
        tb.set_ft(int'(h), tb.mk_ft(1, int'(e[4:1]), tb.urange(0, 111), tb.urange(1, 16)));
        axi_sync();
        for (int m = 0; m < 16; m++) tb.avoid_sig[(int'(e[13:5]) + m) % 512] = 0;
        for (int n = 0; n < 6; n++) begin
          cycles(tb.urange(10, 40));
          tb.rd_check(A_COUNT + 16'(4 * tb.urange(0, 5)));
          tb.rd_check(A_STATE + 16'(8 * tb.urange(0, 127)));
        end
        tb.gen_run = 0;
      end
    join
    wait_frames();
    check_quiet();

    // register state write under back-to-back frames that carry the signal
    sig = 200;
    hs = 8'hD1;
    tb.set_desc(sig, tb.mk_desc(0, 16, 0, 1, 256, 0, 0, 1));
    tb.set_lim(sig, tb.mk_lim(-8388608, 8388607, 0));
    tb.set_desc(sig + 1, tb.mk_desc(16, 8, 0, 0, 256, 0, 1, 0));
    tb.set_lim(sig + 1, tb.mk_lim(-8388608, 8388607, 0));
    tb.set_ft(int'(hs), tb.mk_ft(1, 6, sig, 2));
    axi_sync();
    tb.settle();
    for (int round = 0; round < 3; round++) begin
      for (int n = 0; n < 60; n++) begin
        f = tb.new_frame(hs, 4'd6, tb.next_ts());
        tb.put_field(f, tb.regv(R_DESC_HI, sig), 64'd1234);
        tb.build_beats(f, 1, 8'hFF);
        tb.src_q.push_back(f);
      end
      while (tb.src_q.size() > 50) @(posedge clk_core);
      cycles(tb.urange(0, 16));
      tb.rd_check(A_STATE + 16'(8 * sig));
      case (round)
        0: tb.set_state(sig, 1, tb.rnd(), 1234 + 1000);
        1: tb.set_state(sig, 0, tb.rnd(), 99);
        default: tb.set_state(sig, 1, tb.rnd(), 1234);
      endcase
      tb.rd_check(A_STATE + 16'(8 * sig));
      tb.rd_check(A_STATE + 16'(8 * sig + 4));
      axi_sync();
      if (tb.src_q.size() == 0) tb.fail("the register state write outlasted the frames that carry its signal");
      wait_frames();
      check_quiet();
      check_states(sig, sig + 1);
    end

    // rule registers written while frames evaluate them
    tb.gen_run = 1;
    fork
      gen_background(120, 8'h00, 4'h0, 0);
      begin
        for (int n = 0; n < 12; n++) begin
          cycles(tb.urange(5, 50));
          i = tb.urange(0, 7);
          case (tb.urange(0, 2))
            0: tb.wr(A_RULE + 16'(16 * i + 4), tb.rnd());
            1: tb.wr(A_RULE + 16'(16 * i + 8), tb.rnd());
            default: tb.wr(A_RULE + 16'(16 * i + 12), tb.rnd());
          endcase
          tb.rd_check(A_RULE + 16'(16 * i + 4 * tb.urange(1, 3)));
        end
        for (int n = 0; n < 4; n++) begin
          cycles(tb.urange(5, 50));
          tb.set_rule(15, tb.urange(300, 400), tb.urange(300, 400), 1, int'(16'(tb.rnd())), int'(16'(tb.rnd())), tb.rnd(), tb.rnd());
          tb.rd_check(A_RULE + 16'(16 * 15));
        end
        tb.gen_run = 0;
      end
    join
    wait_frames();
    check_quiet();
    check_states(0, 127);

    state_sequence();
  endtask

  // TEST: MALFORMED FRAMES

  task automatic t_malformed();
    Frame        f;
    logic [7:0]  keeps[10];
    int          p;
    int          npay;
    logic [7:0]  hsel;
    keeps = '{8'h00, 8'h01, 8'h80, 8'h0F, 8'h3C, 8'hFF, 8'h81, 8'h40, 8'h10, 8'h02};
    tb.cross_drop_ok = 0;
    // signals 0..7 at the payload's edges
    tb.set_desc(0, tb.mk_desc(0, 8, 0, 0, 256, 0, 1, 1));
    tb.set_desc(1, tb.mk_desc(60, 4, 0, 1, 256, 5, 1, 1));
    tb.set_desc(2, tb.mk_desc(64, 8, 1, 0, 256, 0, 1, 1));
    tb.set_desc(3, tb.mk_desc(100, 13, 1, 1, 300, -7, 1, 1));
    tb.set_desc(4, tb.mk_desc(504, 8, 0, 0, 256, 0, 1, 1));
    tb.set_desc(5, tb.mk_desc(505, 8, 0, 0, 256, 0, 1, 1));
    tb.set_desc(6, tb.mk_desc(250, 32, 1, 1, 17, 100, 1, 1));
    tb.set_desc(7, tb.mk_desc(0, 32, 0, 0, 256, 0, 1, 1));
    for (int i = 0; i < 8; i++) tb.set_lim(i, tb.mk_lim(-5000, 5000, 100));
    // signals 32..47 across the whole payload, for buffer reuse
    for (int i = 32; i < 48; i++) begin
      tb.set_desc(i, tb.mk_desc(32 * (i - 32), 32, i % 2, 1, 256, 0, 0, 1));
      tb.set_lim(i, tb.mk_lim(-8388608, 8388607, 65535));
    end
    tb.set_desc(48, tb.mk_desc(320, 16, 0, 1, 256, 0, 0, 0));
    tb.set_lim(48, tb.mk_lim(-8388608, 8388607, 65535));
    tb.set_desc(49, tb.mk_desc(0, 8, 0, 0, 256, 0, 0, 0));
    tb.set_lim(49, tb.mk_lim(-8388608, 8388607, 65535));
    tb.set_ft(8'h40, tb.mk_ft(1, 2, 0, 8));
    tb.set_ft(8'h41, tb.mk_ft(1, 2, 0, 0));
    tb.set_ft(8'h42, tb.mk_ft(0, 2, 0, 8));
    tb.set_ft(8'h43, tb.mk_ft(1, 5, 0, 8));
    tb.set_ft(8'h44, tb.mk_ft(1, 7, 48, 2));
    tb.set_ft(8'h45, tb.mk_ft(1, 7, 32, 16));
    // rule 0 watches a signal of the long frame and one of the short frame
    tb.set_rule(0, 48, 49, 1, 16'h0100, 16'h0100, 32'h0, 32'h0);
    tb.set_rule(1, 32, 47, 1, 16'h0100, 16'hFF00, 32'h0, 32'h0);
    axi_sync();
    tb.settle();

    // header-only frames back to back
    foreach (keeps[n]) begin
      f = tb.new_frame(8'h40 + 8'(n % 4), 4'd2, tb.next_ts());
      tb.build_beats(f, 0, keeps[n]);
      tb.src_q.push_back(f);
    end
    f = tb.new_frame(8'h99, 4'd0, tb.next_ts());
    tb.build_beats(f, 0, 8'hFF);
    tb.src_q.push_back(f);
    // every length against the edge signals
    for (int b = 1; b <= 8; b++)
      foreach (keeps[n]) begin
        f = tb.new_frame(8'h40, 4'd2, tb.next_ts());
        tb.build_beats(f, b, keeps[n]);
        tb.src_q.push_back(f);
      end
    // overlong frames, each followed by a normal one
    for (int b = 9; b <= 16; b += tb.urange(1, 3)) begin
      f = tb.new_frame(8'h40, 4'd2, tb.next_ts());
      tb.build_beats(f, b, 8'hFF);
      tb.src_q.push_back(f);
      f = tb.new_frame(8'h40, 4'd2, tb.next_ts());
      tb.build_beats(f, 8, 8'hFF);
      tb.src_q.push_back(f);
    end
    wait_frames();

    // a short frame reuses a buffer that a long frame filled
    for (int n = 0; n < 12; n++) begin
      f = tb.new_frame(8'h45, 4'd7, tb.next_ts());
      tb.build_beats(f, 8, 8'hFF);
      tb.src_q.push_back(f);
      f = tb.new_frame(8'h44, 4'd7, tb.next_ts());
      tb.build_beats(f, 8, 8'hFF);
      tb.src_q.push_back(f);
      f = tb.new_frame(8'h44, 4'd7, tb.next_ts());
      tb.build_beats(f, tb.urange(1, 5), keeps[tb.urange(0, 9)]);
      tb.src_q.push_back(f);
    end
    wait_frames();
    check_quiet();
    check_states(0, 7);
    check_states(32, 49);

    // a random mix
    for (int n = 0; n < 240; n++) begin
      p = tb.urange(0, 99);
      hsel = p < 40 ? 8'h40 : p < 50 ? 8'h41 : p < 58 ? 8'h42 : p < 66 ? 8'h43 : p < 80 ? 8'h44 : p < 95 ? 8'h45 : 8'(tb.urange(128, 255));
      npay = p < 80 ? tb.urange(0, 8) : tb.urange(6, 8);
      if (tb.chance(6)) npay = tb.urange(9, 12);
      f = tb.new_frame(hsel, hsel == 8'h44 || hsel == 8'h45 ? 4'd7 : hsel >= 8'h80 ? 4'd0 : 4'd2, tb.next_ts());
      tb.build_beats(f, npay, tb.chance(50) ? 8'hFF : keeps[tb.urange(0, 9)]);
      tb.src_q.push_back(f);
    end
    wait_frames();
    check_quiet();
    check_states(0, 7);
    check_states(32, 49);
  endtask

  // A rule index rewritten after a short frame's last beat was let in and before the frame starts. The old
  // index does not touch the short frame, so it was admitted at once. The new index names the long frame's last
  // two signals, which are the short frame's two, so the short frame must then wait for the evaluation of the
  // long frame's commit, with its descriptors fetched ahead.
  task automatic index_race(int q, int d, ref int waited, ref int certain);
    Frame        a;
    Frame        b;
    AxiReq       w;
    longint      va[16];
    longint      vb[2];
    logic [63:0] xa;
    logic [63:0] xb;
    bit          seen_a;
    bit          seen_b;
    tb.wr(A_RULE + 16'(16 * q), {1'b1, 6'h00, 9'd39, 7'h00, 9'd40});
    settle_sync();
    a = tb.new_frame(8'h78, 4'd1, tb.next_ts());
    for (int j = 0; j < 16; j++) begin
      va[j] = tb.urange(-3000, 3000);
      tb.put_value(a, 40 + j, va[j]);
    end
    tb.build_beats(a, 4, 8'hFF);
    b = tb.new_frame(8'h79, 4'd1, tb.next_ts());
    vb[0] = tb.urange(3001, 6000);
    vb[1] = tb.urange(1, 3000);
    tb.put_value(b, 54, vb[0]);
    tb.put_value(b, 55, vb[1]);
    tb.build_beats(b, 1, 8'hFF);
    xa = tb.cross_alert(tb.cross_sum(32'h0100_0100, 32'h0, va[14], va[15]), q, a.ts);
    xb = tb.cross_alert(tb.cross_sum(32'h0100_0100, 32'h0, vb[0], vb[1]), q, b.ts);
    tb.case_got_alerts.delete();
    tb.case_record = 1;
    tb.src_q.push_back(a);
    tb.src_q.push_back(b);
    while (a.sent < a.bdata.size()) @(posedge clk_core);
    repeat (d) @(posedge clk_core);
    w = tb.issue(1, A_RULE + 16'(16 * q), {1'b1, 6'h00, 9'd55, 7'h00, 9'd54}, 4'hF, 1);
    wait_frames();
    drain();
    tb.case_record = 0;
    seen_a = 0;
    seen_b = 0;
    foreach (tb.case_got_alerts[n]) begin
      if (tb.case_got_alerts[n] === xa) seen_a = 1;
      if (tb.case_got_alerts[n] === xb) seen_b = 1;
    end
    // The operand copy of signal 54 is at E4 of the long frame's second to last signal, four cycles before
    // the verdict write and five before vrd_valid. A write whose response is seen by then was performed before it.
    if (w.t_valid >= 0 && w.t_valid <= a.t_vrd - 5) begin
      certain++;
      if (!seen_a)
        tb.fail($sformatf("rule %0d written before the long frame copied its new operands: no cross alert %016h for that commit",
                          q, xa));
      if (!seen_b) tb.fail($sformatf("rule %0d: no cross alert %016h for the short frame's commit", q, xb));
      if (b.t_last < a.t_vrd && b.t_vrd - a.t_vrd > 8) waited++;
    end
  endtask

  task automatic t_cross();
    longint      lv[16];
    int          delay;
    int          sx[16];
    int          sy[16];
    int          q;
    logic [63:0] want;
    logic [63:0] waiting[$];
    Frame        f;
    logic [31:0] tols[6];
    int          race_waited;
    int          race_certain;
    tb.cross_drop_ok = 0;
    // signals 0..15 are 32-bit words of the payload, 16..23 the first word of one-beat frames
    for (int j = 0; j < 16; j++) begin
      tb.set_desc(j, tb.mk_desc(32 * j, 32, j % 2, 1, 256, 0, 0, 0));
      tb.set_lim(j, tb.mk_lim(-8388608, 8388607, 65535));
    end
    for (int j = 16; j < 24; j++) begin
      tb.set_desc(j, tb.mk_desc(0, 32, j % 2, 1, 256, 0, 0, 0));
      tb.set_lim(j, tb.mk_lim(-8388608, 8388607, 65535));
      tb.set_ft(8'h30 + 8'(j - 16), tb.mk_ft(1, 1, j, 1));
    end
    tb.set_ft(8'h20, tb.mk_ft(1, 1, 0, 16));
    for (int n = 0; n < 8; n++) tb.set_ft(8'h21 + 8'(n), tb.mk_ft(1, 1, 2 * n, 2));
    settle_sync();

    // numeric limits of a*x + b*y + c against tol
    tb.set_rule(0, 0, 1, 1, 16'h7FFF, 16'h7FFF, 32'h7FFF_FFFF, 32'hFFFF_FFFF);
    settle_sync();
    tb.send_pair(0, 8388607, 8388607);
    tb.send_pair(0, 64'sh7FFF_FFFF, -1);
    tb.send_pair(0, -8388608, -8388608);
    wait_frames();
    check_quiet();
    tb.set_rule(0, 0, 1, 1, 16'h8000, 16'h8000, 32'h8000_0000, 32'hFFFF_FFFF);
    settle_sync();
    tb.send_pair(0, -8388608, -8388608);
    tb.send_pair(0, 8388607, -8388608);
    tb.send_pair(0, -64'sh8000_0000, 0);
    tb.set_rule(1, 2, 3, 1, 16'h8000, 16'h7FFF, 32'h0, 32'h0);
    settle_sync();
    tb.send_pair(1, 8388607, 8388607);
    tb.send_pair(1, 0, 0);
    tb.send_pair(1, -8388608, 8388607);
    wait_frames();
    check_quiet();
    // sums exactly at the tolerance and one unit over, both signs
    tols = '{32'd256000, 32'd255999, 32'h7FFF_FFFF, 32'h8000_0000, 32'h0, 32'd1};
    foreach (tols[n]) begin
      tb.set_rule(2, 4, 5, 1, 16'h0100, 16'h0000, n >= 2 && n <= 3 ? 32'h8000_0000 : 32'h0, tols[n]);
      settle_sync();
      tb.send_pair(2, n >= 2 && n <= 3 ? 0 : 1000, 77);
      tb.send_pair(2, n >= 2 && n <= 3 ? 0 : -1000, -77);
      tb.send_pair(2, n >= 4 ? 0 : 1, 5);
      wait_frames();
      check_quiet();
    end
    // c alone and a zero rule
    tb.set_rule(3, 6, 6, 1, 16'h0000, 16'h0000, 32'h8000_0000, 32'h7FFF_FFFF);
    tb.set_rule(4, 6, 7, 0, 16'h0100, 16'h0100, 32'h0, 32'h0);
    settle_sync();
    tb.send_pair(3, 5, 6);
    tb.send_pair(3, 5, 6);
    wait_frames();
    check_quiet();

    // operands carried by different frames
    for (int q = 0; q < 5; q++) tb.wr(A_RULE + 16'(16 * q), 32'h0);
    tb.set_rule(5, 16, 17, 1, 16'h0100, 16'h0100, 32'h0, 32'd2560);
    settle_sync();
    tb.send_one(16, 100);
    wait_frames();
    check_quiet();
    tb.send_one(17, 200);
    wait_frames();
    check_quiet();
    tb.send_one(16, 3);
    tb.send_one(17, 4);
    tb.send_one(16, -7000);
    wait_frames();
    check_quiet();

    // a rule index rewritten while a long frame carrying the old operands is in flight
    tb.set_rule(6, 0, 15, 1, 16'h0100, 16'h0100, 32'h0, 32'h0);
    settle_sync();
    for (int n = 0; n < 24; n++) begin
      settle_sync();
      for (int j = 0; j < 16; j++) lv[j] = tb.urange(1, 1000);
      tb.send_long(lv);
      tb.send_long(lv);
      delay = n;
      while (tb.src_q.size() > 1) @(posedge clk_core);
      repeat (delay) @(posedge clk_core);
      tb.wr(A_RULE + 16'(16 * 6), {1'b1, 6'h00, 9'd19, 7'h00, 9'd18});
      wait_frames();
      drain();
      // only the y operand arrives: the rule must stay quiet
      tb.send_one(19, 55);
      wait_frames();
      check_quiet();
      // now x arrives and the rule fails
      tb.send_one(18, 66);
      wait_frames();
      check_quiet();
      tb.wr(A_RULE + 16'(16 * 6), {1'b1, 6'h00, 9'd15, 7'h00, 9'd0});
    end

    // short frames change an operand in quick succession; every commit is evaluated
    tb.set_rule(7, 20, 21, 1, 16'h0100, 16'h0000, 32'h0, 32'd25600);
    settle_sync();
    tb.send_one(21, 1);
    wait_frames();
    tb.check_latency = 1;
    for (int n = 0; n < 40; n++) tb.send_one(20, tb.chance(40) ? 500 + tb.urange(0, 50) : tb.urange(-90, 90));
    wait_frames();
    check_quiet();

    // every rule under one-signal frames in quick succession: a frame that would commit to a rule still pending
    // waits, so every commit is evaluated on its own values
    for (int j = 0; j < 16; j++) tb.set_ft(8'h50 + 8'(j), tb.mk_ft(1, 1, j, 1));
    // Rounds 4 and 5 make every rule pending at each commit of signal 16, so a frame of any other operand
    // must wait for its rule's evaluation. In round 6 each rule commits three times in a row, and the rotation
    // reaches it last after the second commit.
    for (int round = 0; round < 7; round++) begin
      for (int q = 0; q < 16; q++) begin
        sx[q] = round == 0 || round == 6 ? q : round == 4 ? 16 : tb.urange(0, 23);
        sy[q] = round == 0 || round == 6 ? 16 + q % 8 : round == 1 || round == 4 ? q : round == 5 ? 16 : tb.urange(0, 23);
        if (round == 5) sx[q] = q;
        tb.set_rule(q, sx[q], sy[q], 1, 16'h0100, 16'h0100, 32'h0, 32'h0);
      end
      settle_sync();
      for (int i = 0; i < 24; i++) tb.src_q.push_back(tb.single(i, tb.urange(1, 1000)));
      for (int n = 0; n < 40; n++) begin
        q = round < 4 ? tb.urange(0, 3) + 4 * round : round == 6 ? n / 3 % 16 : tb.urange(0, 15);
        if (round == 6) tb.src_q.push_back(tb.single(q, tb.urange(1, 1000)));
        if (round == 6) tb.src_q.push_back(tb.single(16 + q % 8, tb.urange(1, 1000)));
        else if (round >= 4) tb.src_q.push_back(tb.single(n % 2 == 0 ? 16 : q, tb.urange(1, 1000)));
        else tb.src_q.push_back(tb.single(tb.chance(50) ? sx[q] : sy[q], tb.urange(1, 1000)));
      end
      wait_frames();
      check_quiet();
    end

    // a rule that fails again while its alert still waits for room in the alert FIFO: the first alert stands
    for (int q = 0; q < 16; q++) tb.set_rule(q, 16, 17, 1, 16'h0100, 16'h0100, 32'(1000 * q), 32'h0);
    settle_sync();
    tb.send_one(17, 200);
    tb.send_one(16, 100);
    wait_frames();
    check_quiet();
    tb.alt_mode = 2;
    for (int n = 0; n < 20; n++) begin
      f = tb.new_frame(8'hEE, 4'd1, tb.next_ts());
      tb.build_beats(f, 0, 8'h00);
      tb.src_q.push_back(f);
    end
    wait_frames();
    cycles(20);
    tb.case_got_alerts.delete();
    tb.case_record = 1;
    f = tb.single(16, 5);
    tb.src_q.push_back(f);
    wait_frames();
    cycles(24);
    tb.src_q.push_back(tb.single(16, 7));
    wait_frames();
    cycles(24);
    drain();
    tb.case_record = 0;
    waiting.delete();
    foreach (tb.case_got_alerts[n]) if (tb.case_got_alerts[n][39:37] == 3'(K_CROSS)) waiting.push_back(tb.case_got_alerts[n]);
    for (int q = 0; q < 16; q++) begin
      want = tb.cross_alert(tb.cross_sum(32'h0100_0100, 32'(1000 * q), 5, 200), q, f.ts);
      if (q >= waiting.size() || waiting[q] !== want)
        tb.fail($sformatf("cross alert %0d after the alert FIFO drained is %016h, expected the waiting %016h",
                          q, q < waiting.size() ? waiting[q] : 64'h0, want));
    end
    if (waiting.size() != 16) tb.fail($sformatf("%0d cross alerts after the alert FIFO drained, expected 16", waiting.size()));
    check_quiet();

    // a rule index rewritten in the cycles between a short frame's admission and its start
    for (int r = 0; r < 16; r++) tb.wr(A_RULE + 16'(16 * r), 32'h0);
    for (int j = 0; j < 16; j++) begin
      tb.set_desc(40 + j, tb.mk_desc(j < 14 ? 32 + 16 * j : 16 * (j - 14), 16, 0, 1, 256, 0, 0, 0));
      tb.set_lim(40 + j, tb.mk_lim(-8388608, 8388607, 65535));
    end
    tb.set_ft(8'h78, tb.mk_ft(1, 1, 40, 16));
    tb.set_ft(8'h79, tb.mk_ft(1, 1, 54, 2));
    settle_sync();
    for (int q = 0; q < 16; q++) begin
      tb.set_rule(q, 0, 0, 0, 16'h0100, 16'h0100, 32'h0, 32'h0);
      race_waited = 0;
      race_certain = 0;
      for (int d = 0; d < 20; d++) index_race(q, d, race_waited, race_certain);
      tb.wr(A_RULE + 16'(16 * q), 32'h0);
      if (race_waited == 0)
        tb.fail($sformatf("rule %0d: no short frame let in before the index write was held back for the long frame's evaluation (%0d writes in time)",
                          q, race_certain));
    end
    check_quiet();

    // all rules on random operands of long frames
    for (int q = 0; q < 16; q++)
      tb.set_rule(q, tb.urange(0, 15), tb.urange(0, 15), tb.chance(90), tb.urange(-512, 512), tb.urange(-512, 512),
               32'(tb.urange(-100000, 100000)), 32'(tb.urange(0, 200000)));
    settle_sync();
    for (int n = 0; n < 60; n++) begin
      for (int j = 0; j < 16; j++) lv[j] = tb.urange(-2000, 2000);
      if (tb.chance(70)) tb.send_long(lv);
      else tb.send_pair(tb.urange(0, 7), tb.urange(-2000, 2000), tb.urange(-2000, 2000));
    end
    wait_frames();
    check_quiet();
  endtask

  // waits for the frames in flight to finish while no new one starts
  task automatic hold_source();
    tb.src_pause = 1;
    while (tb.src_cur != null || tb.acc_q.size() > 0) @(posedge clk_core);
  endtask

  task automatic t_reset_traffic();
    int    kind;
    real   len;
    AxiReq q;
    tb.setup_std(14, 8);
    settle_sync();
    tb.cross_drop_ok = 1;
    tb.check_latency = 0;
    for (int it = 0; it < 12; it++) begin
      tb.vrd_mode = it % 3 == 2 ? 0 : 1;
      tb.alt_mode = it % 3 == 1 ? 0 : 1;
      tb.src_gap_pct = it % 2 == 0 ? 0 : 10;
      for (int n = 0; n < 30; n++) tb.src_q.push_back(tb.gen_frame(tb.pick_handle()));
      cycles(tb.urange(30, 400));
      kind = it < 3 ? it : tb.urange(0, 2);
      len = it < 6 ? 51.2 : 51.2 + real'(tb.urange(0, 300));
      // port overlaps from six to ten clk_lite periods are not supported
      if (kind == 2 && len >= 153.6 && len < POWER_UP_NS) len = len + 102.4;
      // an access in flight when the reset comes
      q = tb.issue(0, A_COUNT + 16'(4 * tb.urange(0, 9)), 32'h0, 4'hF, 0);
      cycles(tb.urange(0, 8));
      reset_pulse(kind != 1, kind != 0, len, real'(tb.urange(5, 120)) / 10.0);
      // the first access after the reset
      tb.rd_expect(A_ID, ID_VALUE);
      wait_done(q);
      if (kind == 1 && !q.aborted && q.resp !== OKAY)
        tb.fail("read answered with an error across a register interface reset alone");
      if (kind != 1) begin
        hold_source();
        if (kind == 2) begin
          tb.rd_expect(A_FT + 16'(4 * tb.std_handles[5]), 32'h0);
          tb.rd_check(A_DESC + 16'(8 * tb.urange(0, 127)));
          tb.rd_check(A_LIM + 16'(8 * tb.urange(0, 127) + 4));
          tb.restore_ft();
        end
        axi_sync();
        if (it < 3) begin
          check_states(0, 127);
          check_states(500, 511);
        end
        else check_states(tb.urange(0, 100), tb.urange(100, 127));
        tb.restore_rules();
        settle_sync();
        tb.src_pause = 0;
      end
      wait_frames();
      check_quiet();
      check_states(0, 15);
    end
  endtask

  // TEST: CORE RESET IN THE MIDDLE OF A FRAME

  task automatic t_reset_frame();
    Frame f;
    Frame g;
    int   total;
    tb.cross_drop_ok = 0;
    for (int i = 0; i < 16; i++) begin
      tb.set_desc(i, tb.mk_desc(32 * i, 32, i % 2, 1, 256, 0, 1, 1));
      tb.set_lim(i, tb.mk_lim(-1000, 1000, 10));
    end
    tb.set_ft(8'h70, tb.mk_ft(1, 4, 0, 16));
    tb.set_ft(8'h71, tb.mk_ft(1, 4, 0, 4));
    settle_sync();
    for (int mode = 0; mode < 3; mode++)
      for (int b = 0; b <= 9; b++) begin
        total = mode == 1 ? 5 : 9;
        if (b > total) continue;
        f = tb.new_frame(8'h70, 4'd4, tb.next_ts());
        tb.build_beats(f, total - 1, 8'hFF);
        tb.src_stop_beats = b;
        tb.src_q.push_back(f);
        while (f.sent < b || tb.src_q.size() > 0 || fin_tvalid) @(posedge clk_core);
        // a power-up reset in mode 2, else a core reset; in mode 1 a second one comes before the tail is dropped
        reset_pulse(1, mode == 2, mode == 2 ? POWER_UP_NS : 51.2, real'(tb.urange(5, 120)) / 10.0);
        if (mode == 1 && b > 0 && b < total) begin
          cycles(tb.urange(10, 200));
          reset_pulse(1, 0, 51.2, 3.0);
        end
        if (mode == 2) begin
          tb.rd_expect(A_FT + 16'(4 * 8'h70), 32'h0);
          tb.rd_check(A_DESC + 16'(8 * 3));
          tb.set_ft(8'h71, tb.mk_ft(1, 4, 0, 4));
          tb.set_ft(8'h70, tb.mk_ft(1, 4, 0, 16));
          settle_sync();
        end
        tb.src_stop_beats = -1;
        g = tb.new_frame(8'h71, 4'd4, tb.next_ts());
        tb.build_beats(g, 2, 8'hFF);
        tb.src_q.push_back(g);
        wait_frames();
        check_quiet();
        if (tb.m_discarded != (mode != 2 && b > 0 && b < total ? total - b : 0))
          tb.fail($sformatf("bench counted %0d discarded beats after a cut after beat %0d", tb.m_discarded, b));
        if (tb.m_cnt[C_FRAMES] != (b == 0 ? 2 : 1))
          tb.fail($sformatf("%0d verdicts after a reset after beat %0d", tb.m_cnt[C_FRAMES], b));
      end

    // a power-up reset leaves every handle disabled
    tb.set_ft(8'h72, tb.mk_ft(1, 4, 0, 2));
    settle_sync();
    reset_pulse(1, 1, POWER_UP_NS, 2.0);
    for (int h = 0; h < 256; h++) tb.rd_expect(A_FT + 16'(4 * h), 32'h0);
    for (int n = 0; n < 3; n++) begin
      f = tb.new_frame(8'h70 + 8'(n), 4'd4, tb.next_ts());
      tb.build_beats(f, 8, 8'hFF);
      tb.src_q.push_back(f);
    end
    wait_frames();
    check_quiet();

    // a register interface reset in the middle of a frame changes nothing
    tb.set_ft(8'h70, tb.mk_ft(1, 4, 0, 16));
    settle_sync();
    for (int b = 1; b < 9; b += 3) begin
      f = tb.new_frame(8'h70, 4'd4, tb.next_ts());
      tb.build_beats(f, 8, 8'hFF);
      tb.src_stop_beats = b;
      tb.src_q.push_back(f);
      while (f.sent < b || tb.src_q.size() > 0 || fin_tvalid) @(posedge clk_core);
      reset_pulse(0, 1, 51.2, 4.0);
      tb.src_stop_beats = -1;
      wait_frames();
    end
    check_quiet();
  endtask

  // TEST: OVERLAPPING RESETS IN THE MIDDLE OF A FRAME

  // rst_lite_n falls lead cycles before rst_core_n, or after it for a negative lead
  task automatic reset_pair(real lite_ns, real core_ns, int lead);
    fork
      begin
        if (lead < 0) repeat (-lead) @(negedge clk_core);
        reset_pulse(0, 1, lite_ns, 1.0);
      end
      begin
        if (lead > 0) repeat (lead) @(negedge clk_core);
        reset_pulse(1, 0, core_ns, 1.0);
      end
    join
  endtask

  // A frame of handle 0 is cut by the two resets. Unless they make a power-up reset, the router sends the tail
  // after the state clear and every beat of it is dropped. Software then rewrites the frame table entry, and the
  // router sends a frame of one payload beat, which alone gets a verdict. With clear at -1 the bench's overlap
  // decides whether the frame table is cleared.
  task automatic overlap_case(logic [31:0] entry, real lite_ns, real core_ns, int lead, bit power, int clear,
                              output longint overlap);
    Frame f;
    Frame g;
    int   left;
    f = tb.new_frame(8'h00, 4'd0, tb.next_ts());
    foreach (f.raw[n]) f.raw[n] = 8'h00;
    tb.build_beats(f, 8, 8'hFF);
    tb.src_q.push_back(f);
    while (f.sent == 0) @(posedge clk_core);

    // the core reset falls eleven cycles after the header
    while (tb.cyc < f.t_hdr + 11 - (lead > 0 ? lead : 0)) @(posedge clk_core);
    reset_pair(lite_ns, core_ns, lead);
    overlap = tb.overlap_cycles();
    left = f.bdata.size() - f.sent;
    if (f.sent == 0 || left == 0)
      tb.fail($sformatf("resets %0d cycles apart did not cut the frame (%0d of %0d beats sent)", lead, f.sent, f.bdata.size()));
    if ((overlap >= POWER_UP_CYCLES) != power || (clear >= 0 && (overlap > 0) != clear))
      tb.fail($sformatf("resets of %.1f ns (register interface) and %.1f ns (core), %0d cycles apart, overlap for %0d synchronized cycles",
                        lite_ns, core_ns, lead, overlap));
    wait_frames();

    // software after the reset
    tb.rd_expect(A_FT, overlap > 0 ? 32'h0 : entry);
    tb.rd_check(A_DESC + 16'h4);
    tb.set_ft(0, entry);
    settle_sync();

    g = tb.new_frame(8'h00, 4'd0, tb.next_ts());
    tb.build_beats(g, 1, 8'hFF);
    tb.src_q.push_back(g);
    wait_frames();
    check_quiet();
    if (tb.m_discarded != (power ? 0 : left))
      tb.fail($sformatf("bench counted %0d discarded beats with %0d left of the cut frame", tb.m_discarded, left));
    if (tb.m_cnt[C_FRAMES] != 1)
      tb.fail($sformatf("%0d verdicts after resets %0d cycles apart, expected one", tb.m_cnt[C_FRAMES], lead));
  endtask

  task automatic t_reset_overlap();
    logic [31:0] entry;
    real         period;
    longint      overlap;
    int          apart;
    int          kept;
    int          low;
    int          high;
    period = 2.0 * half_ns;
    entry = tb.mk_ft(1, 0, 0, 1);
    tb.cross_drop_ok = 0;
    tb.set_desc(0, tb.mk_desc(0, 16, 0, 1, 256, 0, 1, 1));
    tb.set_lim(0, tb.mk_lim(-100, 100, 10));
    tb.set_ft(0, entry);
    settle_sync();
    tb.src_spacing = 1;

    // ports overlapping for one cycle
    overlap_case(entry, 4.0 * period, 4.0 * period, 3, 0, 1, overlap);

    // register interface reset from eight cycles ahead of the core reset to two cycles after it
    apart = 0;
    kept = 0;
    low = 1000;
    high = 0;
    for (int lite_cycles = 4; lite_cycles <= 8; lite_cycles += 4)
      for (int lead = 8; lead >= -2; lead--) begin
        overlap_case(entry, real'(lite_cycles) * period, 4.0 * period, lead, 0, -1, overlap);
        if (overlap == 0) apart++;
        else kept++;
        if (overlap > 0 && overlap < low) low = int'(overlap);
        if (overlap > high) high = int'(overlap);
      end
    $display("NOTE cut frame kept dropping after %0d overlapping resets (%0d to %0d synchronized cycles) and %0d apart",
             kept, low, high, apart);

    // longer overlaps at the ports: just under six clk_lite periods, and ten
    overlap_case(entry, 153.5, 153.5, 0, 0, 1, overlap);
    overlap_case(entry, POWER_UP_NS, POWER_UP_NS, 0, 1, 1, overlap);
    overlap_case(entry, 26.0 * period, POWER_UP_NS, 3, 1, 1, overlap);

    // A core reset inside a longer register interface reset overlaps it for exactly its own length, which puts
    // the synchronized resets at either side of the power-up length.
    overlap_case(entry, real'(POWER_UP_CYCLES + 7) * period, real'(POWER_UP_CYCLES - 1) * period, 4, 0, 1, overlap);
    overlap_case(entry, real'(POWER_UP_CYCLES + 8) * period, real'(POWER_UP_CYCLES) * period, 4, 1, 1, overlap);

    // test mode takes the port resets, and a core reset alone still keeps the dropping
    switch_test_mode(1'b1);
    tb.set_ft(0, entry);
    settle_sync();
    overlap_case(entry, 4.0 * period, 4.0 * period, -6, 0, 0, overlap);
    switch_test_mode(1'b0);
    tb.src_spacing = 0;
  endtask

  // TEST: RESETS IN EACH CYCLE OF A REGISTER ACCESS

  // A write to an entry that survives a core reset, a read, or a low and a high word back to back.
  function automatic AxiReq table_access(int op, logic [31:0] v);
    AxiReq q;
    case (op)
      0: q = tb.issue(1, A_FT + 16'(4 * 8'h12), v, 4'hF, 1);
      1: q = tb.issue(0, A_FT + 16'(4 * 8'h12), 32'h0, 4'hF, 1);
      2: q = tb.issue(1, A_DESC + 16'(8 * 100 + 4), v, 4'hF, 1);
      default: begin
        q = tb.issue(1, A_LIM + 16'(8 * 101), v, 4'hF, 1);
        void'(tb.issue(1, A_LIM + 16'(8 * 101 + 4), ~v, 4'hF, 1));
      end
    endcase
    return q;
  endfunction

  // Reads back every target of table_access: an OKAY must have changed it and an SLVERR must not.
  task automatic check_targets();
    tb.rd_check(A_FT + 16'(4 * 8'h12));
    tb.rd_check(A_DESC + 16'(8 * 100));
    tb.rd_check(A_DESC + 16'(8 * 100 + 4));
    tb.rd_check(A_LIM + 16'(8 * 101));
    tb.rd_check(A_LIM + 16'(8 * 101 + 4));
    tb.rd_check(A_RULE + 16'(16 * 3 + 8));
    axi_sync();
  endtask

  task automatic t_reset_axi();
    AxiReq       q;
    AxiReq       qw;
    AxiReq       qr;
    AxiReq       r0;
    AxiReq       r1;
    Frame        f;
    logic [31:0] x;
    logic [31:0] y;
    logic [63:0] old_state;
    logic [63:0] new_state;
    logic [63:0] got;
    longint      t0;
    longint      rise;
    bit          core;
    bit          lite;
    int          cut[3];
    tb.cross_drop_ok = 0;
    for (int i = 0; i < 8; i++) begin
      tb.set_desc(i, tb.mk_desc(8 * i, 8, 0, 0, 256, 0, 1, 1));
      tb.set_lim(i, tb.mk_lim(0, 200, 5));
    end
    tb.set_ft(8'h11, tb.mk_ft(1, 1, 0, 8));
    tb.set_ft(8'h12, tb.mk_ft(1, 1, 0, 8));
    tb.set_desc(100, tb.mk_desc(0, 8, 0, 0, 256, 0, 1, 1));
    tb.set_lim(101, tb.mk_lim(0, 200, 5));
    settle_sync();

    // each reset in each cycle of a single access, with no frame traffic: the core performs at once. With d
    // negative the reset comes in the cycle in which the access is presented, or the one after.
    for (int kind = 0; kind < 3; kind++)
      for (int op = 0; op < 4; op++) begin
        // a register interface reset may cut the staged low word, so the pair runs under the core reset alone
        if (op == 3 && kind != 0) continue;
        for (int d = -2; d < 16; d += (kind == 2 && d >= 0 ? 2 : 1)) begin
          core = kind != 1;
          lite = kind != 0;
          x = tb.rnd();
          tb.wr(A_RULE + 16'(16 * 3 + 8), x ^ 32'h3C3C_3C3C);
          if (op == 2) tb.wr(A_DESC + 16'(8 * 100), x ^ 32'h0F0F_0F0F);
          axi_sync();
          q = table_access(op, x);
          if (d < 0) begin
            if (d == -2) @(negedge clk_core);
            reset_pulse(core, lite, 51.2, 1.5);
          end
          else begin
            while (q.t_issue < 0) @(posedge clk_core);
            t0 = tb.cyc;
            while (tb.cyc < t0 + d) @(posedge clk_core);
            reset_pulse(core, lite, 51.2, real'(tb.urange(5, 120)) / 10.0);
          end
          // the access made in the first cycle that the slave is ready
          y = tb.rnd();
          tb.wr(A_RULE + 16'(16 * 9 + 8), y);
          tb.rd_expect(A_RULE + 16'(16 * 9 + 8), y);
          wait_done(q);
          check_targets();
          // no replay: the next write stands
          tb.wr(A_FT + 16'(4 * 8'h12), y ^ 32'h5A5A_5A5A);
          cycles(40);
          tb.rd_check(A_FT + 16'(4 * 8'h12));
          if (core && lite) tb.set_ft(8'h11, tb.mk_ft(1, 1, 0, 8));
          settle_sync();
          // frames still flow
          for (int n = 0; n < 2; n++) tb.src_q.push_back(tb.gen_frame(8'h11, 0, 0, 0));
          wait_frames();
        end
      end

    // writes and reads back to back, a write and a read waiting together, cut by a core reset in each cycle
    for (int d = 0; d < 24; d++) begin
      for (int n = 0; n < 4; n++) begin
        qw = new;
        qw.write = 1;
        qw.addr = A_FT + 16'(4 * (8'hC0 + n));
        qw.data = tb.rnd();
        qw.pair = 1;
        qr = new;
        qr.write = 0;
        qr.addr = A_FT + 16'(4 * (8'hC0 + (n + 1) % 4));
        tb.ax_q.push_back(qw);
        tb.ax_q.push_back(qr);
      end
      while (tb.ax_w == null) @(posedge clk_core);
      t0 = tb.cyc;
      while (tb.cyc < t0 + d) @(posedge clk_core);
      reset_pulse(1, 0, 51.2, (d / 2) % 2 == 0 ? 2.0 : 8.5);
      axi_sync();
      for (int n = 0; n < 4; n++) tb.rd_check(A_FT + 16'(4 * (8'hC0 + n)));
      axi_sync();
    end

    // a core reset as the state clear of the previous one ends, with accesses waiting for the readies
    reset_pulse(1, 0);
    q = tb.issue(0, A_ID, 32'h0, 4'hF, 1);
    wait_done(q);
    rise = q.t_acc - tb.core_r0;
    $display("NOTE first access after a core reset accepted at edge r0+%0d", rise);
    for (int j = -6; j <= 3; j++)
      for (int both = 0; both < 2; both++) begin
        reset_pulse(1, both, 51.2, 3.0);
        x = tb.rnd();
        qw = tb.issue(1, A_FT + 16'(4 * 8'h12), x, 4'hF, 1);
        qw.pair = 1;
        void'(tb.issue(0, A_DESC + 16'(8 * 100 + 4), 32'h0, 4'hF, 1));
        tb.wr(A_LIM + 16'(8 * 101 + 4), ~x);
        while (tb.cyc < tb.core_r0 + rise + j - 1) @(posedge clk_core);
        reset_pulse(1, 0, 51.2, (j + both) % 2 == 0 ? 2.5 : 9.0);
        tb.rd_expect(A_ID, ID_VALUE);
        axi_sync();
        if (both) tb.set_ft(8'h11, tb.mk_ft(1, 1, 0, 8));
        check_targets();
      end

    // a register state write waiting for its slot under back-to-back 16-signal frames, cut by a register
    // interface reset; the first access after the reset is answered for itself, and the write is performed
    // at most once
    for (int j = 16; j < 32; j++) begin
      tb.set_desc(j, tb.mk_desc(16 * (j - 16), 16, 0, 1, 256, 0, 0, 0));
      tb.set_lim(j, tb.mk_lim(-8388608, 8388607, 0));
    end
    tb.set_ft(8'h13, tb.mk_ft(1, 1, 16, 16));
    tb.set_state(120, 1, 32'h1234_5678, 42);
    settle_sync();
    cut = '{0, 0, 0};
    for (int d = -2; d < 24; d++) begin
      for (int n = 0; n < 8; n++) begin
        f = tb.new_frame(8'h13, 4'd1, tb.next_ts());
        tb.build_beats(f, 4, 8'hFF);
        tb.src_q.push_back(f);
      end
      while (tb.acc_q.size() == 0) @(posedge clk_core);
      old_state = tb.st_to_reg(tb.m_st[120]);
      new_state = {tb.rnd(), 1'b1, 7'h00, 24'(tb.rnd())};
      tb.wr(A_STATE + 16'(8 * 120), new_state[31:0]);
      axi_sync();
      q = tb.issue(1, A_STATE + 16'(8 * 120 + 4), new_state[63:32], 4'hF, 1);
      if (d < 0) begin
        if (d == -2) @(negedge clk_core);
        reset_pulse(0, 1, 51.2, 1.5);
      end
      else begin
        while (!q.accepted && !q.done) @(posedge clk_core);
        t0 = tb.cyc;
        while (tb.cyc < t0 + d) @(posedge clk_core);
        reset_pulse(0, 1, 51.2, (d / 2) % 2 == 0 ? 1.5 : 7.5);
      end
      tb.rd_expect(A_FT + 16'(4 * 8'h13), tb.mk_ft(1, 1, 16, 16));
      r0 = tb.issue(0, A_STATE + 16'(8 * 120), 32'h0, 4'hF, 0);
      r1 = tb.issue(0, A_STATE + 16'(8 * 120 + 4), 32'h0, 4'hF, 0);
      wait_done(r1);
      got = {r1.rdata, r0.rdata};
      cut[!q.aborted ? 0 : got === new_state ? 1 : 2]++;
      if (q.aborted ? got !== old_state && got !== new_state : got !== new_state)
        tb.fail($sformatf("STATE 120 read %016h after a register interface reset cut its write (%s), old %016h, new %016h",
                          got, q.aborted ? "no response" : "answered", old_state, new_state));
      // rewritten, and read again after a while: a held write must not land late
      tb.set_state(120, 1, 32'(d + 2), 100 + d);
      axi_sync();
      cycles(60);
      tb.rd_expect(A_STATE + 16'(8 * 120), {1'b1, 7'h00, 24'(100 + d)});
      tb.rd_expect(A_STATE + 16'(8 * 120 + 4), 32'(d + 2));
      wait_frames();
      tb.settle();
    end
    $display("NOTE state writes under a register interface reset: %0d answered first, %0d cut and performed, %0d cut and dropped",
             cut[0], cut[1], cut[2]);

    // the core reset clears the staged low word
    tb.wr(A_DESC + 16'(8 * 6), 32'hFFFF_FFFF);
    axi_sync();
    reset_pulse(1, 0, 51.2, 2.0);
    tb.wr(A_DESC + 16'(8 * 6 + 4), 32'h0003_0100);
    tb.rd_expect(A_DESC + 16'(8 * 6), 32'h0);
    tb.rd_expect(A_DESC + 16'(8 * 6 + 4), 32'h0003_0100);
    // a register interface reset alone keeps the staged word
    tb.wr(A_LIM + 16'(8 * 6), 32'h0000_00C8);
    axi_sync();
    reset_pulse(0, 1, 51.2, 2.0);
    tb.wr(A_LIM + 16'(8 * 6 + 4), 32'h0005_0000);
    tb.rd_expect(A_LIM + 16'(8 * 6), 32'h0000_00C8);
    tb.set_desc(6, tb.mk_desc(48, 8, 0, 0, 256, 0, 1, 1));
    settle_sync();
    for (int n = 0; n < 4; n++) tb.src_q.push_back(tb.gen_frame(8'h11, 0, 0, 0));
    wait_frames();
    check_quiet();
  endtask

  // TEST: REGISTER MAP

  task automatic t_regs();
    logic [15:0] unlisted[14];
    logic [15:0] ro[7];
    logic [31:0] v;
    logic [31:0] w;
    int          i;
    int          j;
    AxiReq       qw;
    AxiReq       qr;
    Frame        f;
    unlisted = '{16'h001C, 16'h0020, 16'h003C, 16'h0068, 16'h00FC, 16'h0200, 16'h0FFC, 16'h1400,
                 16'h2000, 16'h3FFC, 16'h7000, 16'h8000, 16'hC000, 16'hFFFC};
    ro = '{A_ID, A_CONFIG, A_STATUS, A_ALERT_LO, A_ALERT_HI, A_RULE_STATE, A_COUNT + 16'h4};
    tb.rd_expect(A_CONFIG, CONFIG_VALUE);
    tb.rd_expect(A_STATUS, 32'h3);
    tb.rd_expect(A_RULE_STATE, 32'h0);
    tb.rd_expect(A_CTRL, 32'h0);
    for (int n = 0; n < 10; n++) tb.rd_expect(A_COUNT + 16'(4 * n), 32'h0);
    for (int n = 0; n < 16; n++) tb.rd_expect(A_RULE + 16'(4 * n), 32'h0);
    foreach (unlisted[n]) begin
      tb.rd_check(unlisted[n]);
      tb.wr(unlisted[n], tb.rnd());
      tb.rd_check(unlisted[n]);
    end
    foreach (ro[n]) begin
      qr = tb.issue(0, ro[n], 32'h0, 4'hF, 1);
      wait_done(qr);
      v = qr.rdata;
      tb.wr(ro[n], ~v);
      tb.rd_expect(ro[n], v);
    end

    // rules, every field with its unused bits
    for (int r = 0; r < 16; r++)
      for (int n = 0; n < 4; n++) begin
        tb.wr(A_RULE + 16'(16 * r + 4 * n), tb.rnd());
        tb.rd_check(A_RULE + 16'(16 * r + 4 * n));
      end
    // once more in reverse order: a write that also lands in another rule shows on one pass or the other
    for (int r = 0; r < 16; r++)
      for (int n = 0; n < 4; n++) tb.rd_check(A_RULE + 16'(16 * r + 4 * n));
    for (int r = 15; r >= 0; r--)
      for (int n = 3; n >= 0; n--) tb.wr(A_RULE + 16'(16 * r + 4 * n), tb.rnd());
    for (int r = 0; r < 16; r++)
      for (int n = 0; n < 4; n++) tb.rd_check(A_RULE + 16'(16 * r + 4 * n));
    for (int r = 0; r < 16; r++) tb.wr(A_RULE + 16'(16 * r), 32'h0);

    // frame table, all entries
    for (int h = 0; h < 256; h++) tb.wr(A_FT + 16'(4 * h), tb.rnd());
    for (int h = 0; h < 256; h++) tb.rd_check(A_FT + 16'(4 * h));

    // 64-bit entries
    for (int n = 0; n < 36; n++) begin
      i = n == 0 ? 0 : n == 1 ? 511 : tb.urange(0, 511);
      tb.set_desc(i, {tb.rnd(), tb.rnd()});
      tb.set_lim(i, {tb.rnd(), tb.rnd()});
      tb.set_state(i, tb.chance(50), tb.rnd(), int'(tb.rnd()));
      w = tb.rnd();
      tb.wr(A_STATE + 16'(8 * i), w);
      tb.wr(A_STATE + 16'(8 * i + 4), tb.rnd());
      settle_sync();
      tb.rd_check(A_DESC + 16'(8 * i));
      tb.rd_check(A_DESC + 16'(8 * i + 4));
      tb.rd_check(A_LIM + 16'(8 * i));
      tb.rd_check(A_LIM + 16'(8 * i + 4));
      tb.rd_check(A_STATE + 16'(8 * i));
      tb.rd_check(A_STATE + 16'(8 * i + 4));
    end
    // the staged low word serves any entry, twice, and the last one written wins
    i = tb.urange(0, 255);
    j = tb.urange(256, 511);
    tb.wr(A_DESC + 16'(8 * i), 32'h1111_2222);
    tb.wr(A_LIM + 16'(8 * j + 4), 32'h3333_4444);
    tb.wr(A_STATE + 16'(8 * j + 4), 32'h5555_6666);
    tb.wr(A_LIM + 16'(8 * i), 32'h7777_8888);
    tb.wr(A_STATE + 16'(8 * i), 32'h8099_AABB);
    tb.wr(A_DESC + 16'(8 * j + 4), 32'hCCCC_DDDD);
    settle_sync();
    tb.rd_check(A_LIM + 16'(8 * j));
    tb.rd_check(A_LIM + 16'(8 * j + 4));
    tb.rd_check(A_STATE + 16'(8 * j));
    tb.rd_check(A_STATE + 16'(8 * j + 4));
    tb.rd_check(A_DESC + 16'(8 * j));
    tb.rd_check(A_DESC + 16'(8 * i));

    // partial strobes are refused and change nothing, the staged word included
    for (int s = 0; s < 15; s++) begin
      tb.wr_strb(A_FT + 16'(4 * 7), tb.rnd(), 4'(s));
      tb.wr_strb(A_DESC + 16'(8 * 9), tb.rnd(), 4'(s));
      tb.wr_strb(A_RULE + 16'(16 * 2 + 8), tb.rnd(), 4'(s));
    end
    tb.rd_check(A_FT + 16'(4 * 7));
    tb.rd_check(A_RULE + 16'(16 * 2 + 8));
    tb.wr(A_DESC + 16'(8 * 10 + 4), 32'h0000_0123);
    settle_sync();
    tb.rd_check(A_DESC + 16'(8 * 10));

    // counters count, and CTRL clears them only with bit 0
    for (int n = 0; n < 8; n++) begin
      tb.set_desc(n, tb.mk_desc(8 * n, 8, 0, 1, 256, 0, 1, 1));
      tb.set_lim(n, tb.mk_lim(-10, 10, 1));
    end
    tb.set_ft(8'h33, tb.mk_ft(1, 2, 0, 8));
    tb.set_ft(8'h34, tb.mk_ft(1, 2, 0, 0));
    settle_sync();
    for (int n = 0; n < 6; n++) begin
      f = tb.new_frame(n % 3 == 2 ? 8'h34 : 8'h33, n == 4 ? 4'd5 : 4'd2, tb.next_ts());
      tb.build_beats(f, n == 3 ? 0 : 1, 8'hFF);
      tb.src_q.push_back(f);
    end
    wait_frames();
    check_quiet();
    tb.wr(A_CTRL, 32'h0);
    tb.wr(A_CTRL, 32'hFFFF_FFFE);
    check_quiet();
    tb.wr(A_CTRL, 32'h1);
    for (int n = 0; n < 10; n++) tb.rd_expect(A_COUNT + 16'(4 * n), 32'h0);
    tb.rd_expect(A_CTRL, 32'h0);
    check_quiet();

    // a write and a read waiting together: the write goes first, and is answered before the read is taken
    for (int n = 0; n < 6; n++) begin
      v = tb.rnd();
      qw = new;
      qw.write = 1;
      qw.addr = A_RULE + 16'(16 * 4 + 12);
      qw.data = v;
      qw.pair = 1;
      qr = new;
      qr.write = 0;
      qr.addr = qw.addr;
      qr.check = 1;
      tb.ax_q.push_back(qw);
      tb.ax_q.push_back(qr);
      wait_done(qw);
      wait_done(qr);
      if (qr.rdata !== v) tb.fail($sformatf("read waiting beside a write returned %08h, expected the new %08h", qr.rdata, v));
      if (qr.t_acc < qw.t_valid) tb.fail("a read was taken before the waiting write was answered");
    end

    // responses held by the master
    tb.bready_pct = 25;
    tb.rready_pct = 25;
    for (int n = 0; n < 30; n++) begin
      i = tb.urange(0, 255);
      tb.wr(A_FT + 16'(4 * i), tb.rnd());
      tb.rd_check(A_FT + 16'(4 * i));
      tb.rd_check(A_ID);
    end
    tb.bready_pct = 100;
    tb.rready_pct = 100;
    check_quiet();

    // test mode bypasses the reset synchronizers; each reset then acts at once, and the block works as before
    switch_test_mode(1'b1);
    for (int kind = 0; kind < 3; kind++) begin
      // the power-up reset that starts test mode, and the overlapping reset of kind 2, clear the frame table
      if (kind == 0) begin
        tb.set_desc(0, tb.mk_desc(0, 8, 0, 1, 256, 0, 1, 1));
        tb.set_lim(0, tb.mk_lim(-10, 10, 1));
        tb.set_ft(8'h33, tb.mk_ft(1, 2, 0, 1));
        settle_sync();
      end
      reset_pulse(kind != 1, kind != 0, 51.2, 2.0);
      tb.rd_expect(A_ID, ID_VALUE);
      if (kind == 2) tb.set_ft(8'h33, tb.mk_ft(1, 2, 0, 1));
      settle_sync();
      for (int n = 0; n < 3; n++) begin
        f = tb.new_frame(8'h33, 4'd2, tb.next_ts());
        tb.build_beats(f, 1, 8'hFF);
        tb.src_q.push_back(f);
      end
      wait_frames();
      check_quiet();
    end
    switch_test_mode(1'b0);
    tb.rd_expect(A_FT + 16'(4 * 8'h33), 32'h0);
    check_quiet();
  endtask

  // TEST: MODEL-GENERATED CASES

  logic [47:0] case_regs[0:4095];
  logic [75:0] case_beats[0:16383];
  logic [15:0] case_vrd[0:4095];
  logic [63:0] case_alerts[0:8191];
  logic [31:0] case_counters[0:9];
  logic [63:0] case_state[0:511];
  logic [31:0] case_sizes[0:3];

  Frame case_frames[$];

  function automatic void frames_of_case(int nbeats);
    Frame f;
    case_frames.delete();
    for (int n = 0; n < nbeats; ) begin
      f = new;
      f.handle = case_beats[n][7:0];
      f.bus = case_beats[n][11:8];
      f.ts = case_beats[n][63:32];
      f.bdata.push_back(case_beats[n][63:0]);
      f.bkeep.push_back(case_beats[n][71:64]);
      while (!case_beats[n][72] && n + 1 < nbeats) begin
        n++;
        f.bdata.push_back(case_beats[n][63:0]);
        f.bkeep.push_back(case_beats[n][71:64]);
      end
      n++;
      f.npay = f.bdata.size() - 1;
      f.overlong = f.npay > 8;
      for (int m = 0; m < 72; m++) f.raw[m] = m / 8 + 1 < f.bdata.size() ? f.bdata[m / 8 + 1][8 * (m % 8) +: 8] : 8'h00;
      if (f.npay == 0) f.nbytes = 0;
      else if (f.overlong) f.nbytes = 64;
      else f.nbytes = 8 * (f.npay - 1) + tb.top_keep(f.bkeep[f.npay]);
      for (int m = 0; m < 64; m++) f.pay[m] = m < f.nbytes ? f.raw[m] : 8'h00;
      case_frames.push_back(f);
    end
  endfunction

  // Replays a case through the bench's own model, with no DUT, and compares it with the case's expectations.
  function automatic void model_replay(string name, int nregs, int nvrd, int nalerts);
    AxiReq       q;
    logic [63:0] want[$];
    bit          found;
    longint      fails;
    tb.pw.delete();
    for (int n = 0; n < nregs; n++) begin
      q = new;
      q.write = 1;
      q.addr = case_regs[n][47:32];
      q.data = case_regs[n][31:0];
      q.t_acc = tb.cyc;
      tb.on_write_accept(q);
      q.resp = q.exp_resp;
      q.t_resp = tb.cyc;
      tb.on_write_resp(q);
    end
    tb.settle();
    if (case_frames.size() != nvrd) tb.fail($sformatf("case %s: %0d frames but %0d verdicts", name, case_frames.size(), nvrd));
    foreach (case_frames[n]) begin
      case_frames[n].seq = tb.hdr_count;
      tb.hdr_count++;
      case_frames[n].t_hdr = tb.cyc;
      case_frames[n].t_last = tb.cyc;
      tb.acc_q.push_back(case_frames[n]);
      tb.on_verdict(n < nvrd ? case_vrd[n] : 16'hFFFF, tb.cyc);
    end
    for (int n = 0; n < nalerts; n++) want.push_back(case_alerts[n]);
    fails = 0;
    foreach (tb.exp_sig[n]) begin
      found = 0;
      foreach (want[m])
        if (want[m] === tb.exp_sig[n]) begin
          want.delete(m);
          found = 1;
          break;
        end
      if (!found) tb.fail($sformatf("case %s: bench model raises alert %016h, the case does not", name, tb.exp_sig[n]));
    end
    foreach (tb.xg[n]) begin
      if (tb.xg[n].alts.size() == 0) continue;
      fails++;
      found = 0;
      foreach (want[m])
        if (want[m] === tb.xg[n].alts[0]) begin
          want.delete(m);
          found = 1;
          break;
        end
      if (!found) tb.fail($sformatf("case %s: bench model raises cross alert %016h, the case does not", name, tb.xg[n].alts[0]));
    end
    foreach (want[m]) tb.fail($sformatf("case %s: the case expects alert %016h, the bench model does not", name, want[m]));
    for (int n = 0; n <= C_FAILED; n++)
      if (32'(tb.m_cnt[n]) !== case_counters[n])
        tb.fail($sformatf("case %s: bench model counter %0d is %0d, the case %0d", name, n, tb.m_cnt[n], case_counters[n]));
    if (32'(fails) !== case_counters[C_CROSS])
      tb.fail($sformatf("case %s: bench model has %0d cross fails, the case %0d", name, fails, case_counters[C_CROSS]));
    for (int i = 0; i < 512; i++)
      if (tb.m_st[i] !== case_state[i][56:0]) begin
        tb.fail($sformatf("case %s: bench model state %0d is %015h, the case %015h", name, i, tb.m_st[i], case_state[i][56:0]));
        break;
      end
    tb.exp_sig.delete();
    tb.exp_opt.delete();
    tb.xg.delete();
    tb.xg_open = 0;
  endfunction

  task automatic run_case(string name);
    string       dir;
    int          nregs;
    int          nbeats;
    int          nvrd;
    int          nalerts;
    logic [63:0] got[$];
    bit          found;
    dir = {"tests/cases/", name, "/"};
    for (int n = 0; n < 4; n++) case_sizes[n] = 32'hFFFF_FFFF;
    $readmemh({dir, "sizes.hex"}, case_sizes);
    $readmemh({dir, "regs.hex"}, case_regs);
    $readmemh({dir, "beats.hex"}, case_beats);
    $readmemh({dir, "verdicts.hex"}, case_vrd);
    $readmemh({dir, "alerts.hex"}, case_alerts);
    $readmemh({dir, "counters.hex"}, case_counters);
    $readmemh({dir, "state.hex"}, case_state);
    nregs = int'(case_sizes[0]);
    nbeats = int'(case_sizes[1]);
    nvrd = int'(case_sizes[2]);
    nalerts = int'(case_sizes[3]);
    if (nregs > 4096 || nbeats > 16384 || nvrd > 4096 || nalerts > 8192 || nregs < 0) begin
      tb.fail($sformatf("case %s: sizes unreadable or too large", name));
      return;
    end
    frames_of_case(nbeats);
    tb.model_core_reset();
    tb.model_overlap(1);
    model_replay(name, nregs, nvrd, nalerts);
    power_up();
    frames_of_case(nbeats);
    tb.vrd_mode = 0;
    tb.alt_mode = 0;
    tb.src_gap_pct = 0;
    tb.cross_drop_ok = 0;
    for (int n = 0; n < nregs; n++) tb.wr(case_regs[n][47:32], case_regs[n][31:0]);
    settle_sync();
    foreach (case_frames[n]) tb.src_q.push_back(case_frames[n]);
    tb.case_got_vrd.delete();
    tb.case_got_alerts.delete();
    tb.case_record = 1;
    wait_frames(200000);
    drain();
    tb.case_record = 0;
    if (tb.case_got_vrd.size() != nvrd) tb.fail($sformatf("case %s: %0d verdicts, the case expects %0d", name, tb.case_got_vrd.size(), nvrd));
    for (int n = 0; n < nvrd && n < tb.case_got_vrd.size(); n++)
      if (tb.case_got_vrd[n] !== case_vrd[n]) begin
        tb.fail($sformatf("case %s: verdict %0d is %04h, the case expects %04h", name, n, tb.case_got_vrd[n], case_vrd[n]));
        break;
      end
    got = tb.case_got_alerts;
    for (int n = 0; n < nalerts; n++) begin
      found = 0;
      foreach (got[m])
        if (got[m] === case_alerts[n]) begin
          got.delete(m);
          found = 1;
          break;
        end
      if (!found) tb.fail($sformatf("case %s: expected alert %016h never came", name, case_alerts[n]));
    end
    foreach (got[m]) tb.fail($sformatf("case %s: alert %016h is not in the case", name, got[m]));
    for (int n = 0; n < 10; n++) tb.rd_expect(A_COUNT + 16'(4 * n), case_counters[n]);
    for (int i = 0; i < 512; i++) begin
      tb.rd_expect(A_STATE + 16'(8 * i), tb.st_to_reg(case_state[i][56:0])[31:0]);
      tb.rd_expect(A_STATE + 16'(8 * i + 4), tb.st_to_reg(case_state[i][56:0])[63:32]);
    end
    check_quiet();
  endtask

  task automatic t_cases();
    string list;
    string name;
    int    start;
    if (!$value$plusargs("cases=%s", list)) list = "formats,random";
    start = 0;
    for (int n = 0; n <= list.len(); n++)
      if (n == list.len() || list.getc(n) == ",") begin
        name = list.substr(start, n - 1);
        if (name.len() > 0) run_case(name);
        start = n + 1;
      end
  endtask

  // MAIN

  initial begin
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    tb.half_ns = half_ns;
    tb.rng = tb.rng ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    if (tb.rng == 64'h0) tb.rng = 64'h1;
    tb.init_model();
    rst_core_n = 1'b0;
    rst_lite_n = 1'b0;
    #(POWER_UP_NS);
    @(negedge clk_core);
    #1.0;
    rst_core_n = 1'b1;
    rst_lite_n = 1'b1;
    tb.core_r0 = next_edge();
    tb.lite_r0 = tb.core_r0 + tb.core_r0 % 2;
    tb.lite_p1 = tb.core_r0;
    tb.rd_expect(A_ID, ID_VALUE);
    axi_sync();
    case (test_name)
      "workload":      t_workload();
      "random":        t_random();
      "tables":        t_tables();
      "malformed":     t_malformed();
      "cross":         t_cross();
      "reset_traffic": t_reset_traffic();
      "reset_frame":   t_reset_frame();
      "reset_axi":     t_reset_axi();
      "reset_overlap": t_reset_overlap();
      "regs":          t_regs();
      "cases":         t_cases();
      default:         tb.fail($sformatf("unknown test %s", test_name));
    endcase
    $display("FIGURE cycles %0d", tb.cyc);
    tb.finish_run();
  end

  Bench tb = new;
endmodule
