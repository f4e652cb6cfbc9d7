// ----------------------------------------------------------------------------
// tosb_tb.sv  Self-checking top-level testbench
// ----------------------------------------------------------------------------
module tosb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import tosb_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          LATENCY      = 5;
  localparam int          MAX_JOBS     = 1 << 17;
  localparam int          TILE_BOUND   = (HOLD_DEPTH == 1) ? 192 : 160;
  localparam int          BIST_LIMIT   = 40000;
  localparam int          TRST_CYCLES  = 2;

  localparam logic [31:0] APB_ID       = 32'h0B5B_0002;
  localparam logic [31:0] TAP_IDCODE   = 32'h20B5_B001;
  localparam logic [11:0] REG_ID       = 12'h000;
  localparam logic [11:0] REG_CTRL     = 12'h004;
  localparam logic [11:0] REG_STATUS   = 12'h008;
  localparam logic [11:0] REG_FAIL     = 12'h00C;
  localparam logic [11:0] REG_CYCLES   = 12'h010;
  localparam logic [11:0] REG_FRAME    = 12'h014;
  localparam logic [3:0]  IR_IDCODE    = 4'h1;
  localparam logic [3:0]  IR_CTRL      = 4'h8;
  localparam logic [3:0]  IR_STATUS    = 4'h9;
  localparam logic [3:0]  IR_BYPASS    = 4'hF;
  localparam logic [3:0]  IR_CAPTURE   = 4'b0101;

  // FRAME_ERRORS clear and status timing
  localparam int          CLEAR_EDGE   = 4;
  localparam int          STATUS_LAG   = 10;
  localparam int          COUNT_MAX    = 65535;
  localparam int          NEVER        = 32'h7FFF_FFFF;
  localparam real         PCLK_NS      = 5.0;

  // A toggle that changes this close before a core_clk edge can be missed by
  // the first synchronizer flop (its sampling window at SS), so the clear
  // may act one edge later
  localparam real         SYNC_WINDOW  = 0.060;

  localparam logic [13:0] FAIL_ELEM    = 14'h00FF;
  localparam logic [13:0] FAIL_SCALE   = 14'h0300;
  localparam logic [13:0] FAIL_ACC     = 14'h3C00;

  // Expectation kinds
  localparam logic [1:0]  NONE         = 2'd0;
  localparam logic [1:0]  MUST         = 2'd1;
  localparam logic [1:0]  MAY          = 2'd2;

  // Copy states
  localparam int          JOB_WAITING  = 0;
  localparam int          JOB_OPEN     = 1;
  localparam int          JOB_DONE     = 2;
  localparam int          JOB_ABORTED  = 3;

  // Framing of a copy
  localparam int          FRAME_OK     = 0;
  localparam int          FRAME_EARLY  = 1;
  localparam int          FRAME_LATE   = 2;

  // Operand read patterns
  localparam int          READ_OFF     = 0;
  localparam int          READ_WALK    = 1;
  localparam int          READ_RANDOM  = 2;
  localparam int          READ_LIST    = 3;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         core_clk             = 1'b0;
  logic         core_rst_n           = 1'b0;
  logic         smem_valid           = 1'b0;
  logic         smem_ready;
  logic         smem_last            = 1'b0;
  logic [255:0] smem_data            = '0;
  logic         smem_desc_valid      = 1'b0;
  logic         smem_desc_ready;
  logic [7:0]   smem_desc_base       = '0;
  logic [6:0]   smem_desc_rows       = '0;
  logic         smem_desc_fmt        = 1'b0;
  logic [3:0]   smem_desc_group      = '0;
  logic         smem_done_valid;
  logic [3:0]   smem_done_group;
  logic [14:0]  smem_done_bytes;
  logic         arr_ready;
  logic         arr_a_valid          = 1'b0;
  logic [9:0]   arr_a_addr           = '0;
  logic         arr_a_rvalid;
  logic [127:0] arr_a_data;
  logic [7:0]   arr_a_scale;
  logic         arr_b_valid          = 1'b0;
  logic [9:0]   arr_b_addr           = '0;
  logic         arr_b_rvalid;
  logic [127:0] arr_b_data;
  logic [7:0]   arr_b_scale;
  logic         arr_acc_rd_en        = 1'b0;
  logic [6:0]   arr_acc_rd_addr      = '0;
  logic         arr_acc_rd_valid;
  logic [255:0] arr_acc_rd_data;
  logic         arr_acc_wr_en        = 1'b0;
  logic [6:0]   arr_acc_wr_addr      = '0;
  logic [7:0]   arr_acc_wr_mask      = '0;
  logic [255:0] arr_acc_wr_data      = '0;
  logic         arr_drain_valid      = 1'b0;
  logic         arr_drain_ready;
  logic [6:0]   arr_drain_row        = '0;
  logic [6:0]   arr_drain_rows       = '0;
  logic         arr_drain_data_valid;
  logic         arr_drain_last;
  logic         apb_pclk             = 1'b0;
  logic         apb_presetn          = 1'b0;
  logic         apb_psel             = 1'b0;
  logic         apb_penable          = 1'b0;
  logic         apb_pwrite           = 1'b0;
  logic [11:0]  apb_paddr            = '0;
  logic [31:0]  apb_pwdata           = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         tap_tck              = 1'b0;
  logic         tap_tms              = 1'b1;
  logic         tap_tdi              = 1'b0;
  logic         tap_tdo;
  logic         tap_trst_n           = 1'b0;
  logic [15:0]  scan_in              = '0;
  logic [15:0]  scan_out;
  logic         scan_en              = 1'b0;
  logic         scan_mode            = 1'b0;

  tosb dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real core_high_ns  = 0.470;
  real core_low_ns   = 0.471;
  real trst_min_ns   = 1.882;
  real trst_low_ns   = 1.882;
  real drive_ns      = 0.235;
  real sample_ns     = 0.470;
  bit  pclk_run      = 1'b1;
  bit  tck_run       = 1'b1;

  initial begin : core_clock
    real period_ns;
    period_ns = 0.941;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_high_ns = $floor(period_ns * 500.0) / 1000.0;
    core_low_ns  = period_ns - core_high_ns;
    trst_min_ns  = TRST_CYCLES * period_ns;
    trst_low_ns  = trst_min_ns;
    void'($value$plusargs("trst_low_ns=%f", trst_low_ns));
    drive_ns     = period_ns / 4.0;
    sample_ns    = period_ns / 2.0;
    #0.211;
    forever begin
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  // The bus clocks stop low, so a stopped clock never leaves a half cycle
  initial begin : pclk_clock
    #1.37;
    forever begin
      #2.5;
      if (pclk_run || apb_pclk)
        apb_pclk = !apb_pclk;
    end
  end

  initial begin : tck_clock
    #3.9;
    forever begin
      #10.0;
      if (tck_run || tap_tck)
        tap_tck = !tap_tck;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  int              cycle            = 0;
  int              errors           = 0;
  bit              checking         = 1'b0;
  string           test_name        = "";
  longint unsigned rng              = 64'h9E37_79B9_7F4A_7C15;

  // Element words and scale bytes, index {region, row, word}
  logic [127:0] elem_new        [2048];
  logic [127:0] elem_old        [2048];
  bit           elem_new_known  [2048];
  bit           elem_old_known  [2048];
  int           elem_job        [2048];
  logic [7:0]   scale_new       [2048];
  logic [7:0]   scale_old       [2048];
  bit           scale_new_known [2048];
  bit           scale_old_known [2048];
  int           scale_job       [2048];
  bit           elem_seen_new   [2048];
  bit           scale_seen_new  [2048];

  // Accumulator rows and known lanes
  logic [255:0] acc_value [128];
  logic [7:0]   acc_known [128];

  // Copies
  int           job_base     [MAX_JOBS];
  int           job_rows     [MAX_JOBS];
  bit           job_fmt      [MAX_JOBS];
  int           job_group    [MAX_JOBS];
  int           job_frame    [MAX_JOBS];
  int           job_send     [MAX_JOBS];
  int           job_last     [MAX_JOBS];
  int           job_state    [MAX_JOBS];
  int           job_offer    [MAX_JOBS];
  int           job_accept   [MAX_JOBS];
  int           job_beats    [MAX_JOBS];
  int           job_done     [MAX_JOBS];
  int           job_stalls   [MAX_JOBS];
  int           jobs         = 0;
  int           desc_next    = 0;
  int           beat_job     = 0;
  int           beat_index   = 0;
  int           done_queue   [$];
  logic [255:0] beat_data    = '0;
  bit           beat_fresh   = 1'b0;
  logic [255:0] scale_beat   = '0;
  bit           junk_now     = 1'b0;

  // Traffic settings, changed by the test sequences
  bit           desc_enable  = 1'b1;
  bit           beat_enable  = 1'b1;
  int           beat_rate    = 100;
  bit           junk_enable  = 1'b0;
  bit           feed_enable  = 1'b0;
  int           feed_rows    = 32;
  int           feed_ahead   = 2;
  int           rd_mode      [2];
  int           rd_rate      [2];
  int           rd_lo        [2];
  int           rd_span      [2];
  int           rd_step      [2];
  int           rd_pos       [2];
  int           rd_list      [2][$];
  bit           acc_enable   = 1'b0;
  int           acc_rd_rate  = 0;
  int           acc_wr_rate  = 0;
  int           acc_lo       = 0;
  int           acc_span     = 128;
  int           acc_fill     = 0;
  bit           drain_want   = 1'b0;
  int           drain_first  = 0;
  int           drain_count  = 1;
  bit           want_core_reset = 1'b1;
  int           beat_from    = 0;
  real          beat_take_ns = 0.0;
  int           hold_job     = -1;
  int           hold_beat    = 0;
  bit           rate_check   = 1'b0;
  bit           done_barred  = 1'b0;

  // Next core inputs
  logic         next_core_rst_n   = 1'b0;
  logic         next_smem_valid   = 1'b0;
  logic         next_smem_last    = 1'b0;
  logic [255:0] next_smem_data    = '0;
  logic         next_desc_valid   = 1'b0;
  logic [7:0]   next_desc_base    = '0;
  logic [6:0]   next_desc_rows    = '0;
  logic         next_desc_fmt     = 1'b0;
  logic [3:0]   next_desc_group   = '0;
  logic         next_a_valid      = 1'b0;
  logic [9:0]   next_a_addr       = '0;
  logic         next_b_valid      = 1'b0;
  logic [9:0]   next_b_addr       = '0;
  logic         next_rd_en        = 1'b0;
  logic [6:0]   next_rd_addr      = '0;
  logic         next_wr_en        = 1'b0;
  logic [6:0]   next_wr_addr      = '0;
  logic [7:0]   next_wr_mask      = '0;
  logic [255:0] next_wr_data      = '0;
  logic         next_drain_valid  = 1'b0;
  logic [6:0]   next_drain_row    = '0;
  logic [6:0]   next_drain_rows   = '0;
  bit           next_junk         = 1'b0;

  // Read expectations, one slot per request cycle
  typedef struct packed {
    logic [1:0]   kind;
    logic [10:0]  index;
    logic         either;
    logic         new_known;
    logic         old_known;
    logic [127:0] new_data;
    logic [127:0] old_data;
    logic         scale_either;
    logic         scale_new_known;
    logic         scale_old_known;
    logic [7:0]   scale_new;
    logic [7:0]   scale_old;
    int           elem_owner;
    int           scale_owner;
  } operand_expect_t;

  typedef struct packed {
    logic [1:0]   kind;
    logic [6:0]   row;
    logic [7:0]   known;
    logic [255:0] value;
  } acc_expect_t;

  typedef struct packed {
    logic [6:0]   row;
    logic         last;
    int           accept;
  } drain_row_t;

  typedef struct packed {
    logic [6:0]   row;
    int           cycle;
    logic [7:0]   known;
    logic [255:0] value;
  } drain_version_t;

  operand_expect_t port_expect [2][8];
  acc_expect_t     acc_expect [8];
  drain_row_t      drain_queue [$];
  drain_version_t  drain_versions [$];
  int              drain_pending [128];
  int              latency_queue [2][$];

  // Core reset tracking
  bit           in_core_reset   = 1'b0;
  bit           reset_applied   = 1'b0;
  int           reset_assert    = 0;
  int           reset_release   = 0;
  int           reset_delay     = 3;
  int           dropped_job     = -1;
  int           dropped_beat    = 0;
  int           recent_wr_row   [4];
  logic [7:0]   recent_wr_mask  [4];

  // BIST tracking from arr_ready
  bit           prev_arr_ready  = 1'b0;
  bit           bist_active     = 1'b0;
  int           bist_start      = 0;
  int           bist_low        = 0;
  int           bist_starts     = 0;
  int           bist_ends       = 0;
  logic [7:0]   ready_history   = '0;
  logic [7:0]   desc_history    = '0;
  logic [7:0]   drain_history   = '0;
  logic [15:0]  scan_out_early  = '0;

  // Intake ready rule
  int           descs_taken     = 0;
  int           lasts_taken     = 0;
  bit           ready_known     = 1'b0;
  bit           ready_open      = 1'b0;
  bit           ready_expect    = 1'b0;
  bit           ready_exact     = 1'b0;
  bit           intake_held     [$];
  bit           intake_running  = 1'b0;
  int           intake_started  = 0;
  int           intake_held_now = 0;
  int           ready_checked   = 0;

  // Statistics
  int           tile_worst      = 0;
  int           tile_count      = 0;
  int           latency_worst   = 0;
  int           latency_count   = 0;
  int           seen_old_word   = 0;
  int           seen_new_word   = 0;
  int           seen_old_scale  = 0;
  int           seen_new_scale  = 0;
  int           hazard_same     = 0;
  int           hazard_next     = 0;
  int           hazard_second   = 0;
  int           last_wr_cycle   [128];
  int           drain_rows_seen = 0;
  int           drain_last_seen = 0;
  int           bist_figure     = -1;
  int           bist_requests   = 0;
  real          peak_start_ns   = 0.0;
  real          peak_end_ns     = 0.0;
  real          core_edge_ns    = 0.0;
  int           checked_words   = 0;
  int           checked_scales  = 0;
  int           checked_rows    = 0;

  // Reads of one row, started by a completion or by a taken beat
  int           watch_port      = 0;
  int           watch_row       = 0;
  int           watch_done_job  = -1;
  int           watch_beat_job  = -1;
  int           watch_beat      = 0;
  int           watch_delay     = 0;
  int           watch_countdown = 0;
  int           watch_started   = -1;
  int           watch_trigger   = -1;

  // APB and TAP
  bit           apb_checking    = 1'b0;
  bit           apb_reset_seen  = 1'b0;
  int           apb_accesses    = 0;

  // Frame errors and FRAME_ERRORS clears, each with the first and last core
  // edge at which it can reach the count
  typedef struct packed {
    int first;
    int last;
    bit sure;
    int job;
  } count_event_t;

  count_event_t frame_faults    [$];
  count_event_t frame_clears    [$];
  real          pclk_edges      [32];
  int           pclk_count      = 0;
  int           clear_parity    = 0;
  bit           count_in_reset  = 1'b0;
  int           count_release   = 0;
  int           count_floor     = 0;
  bit           count_floor_set = 1'b0;
  int           frame_reads     = 0;

  // ==========================================================================
  // Common tasks
  // ==========================================================================
  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d (%0.3f ns): %s", cycle, $realtime, text);
  endfunction

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 7;
    rng ^= rng << 17;
    return rng[63:32];
  endfunction

  function automatic int unsigned rand_below(int unsigned limit);
    return rand32() % limit;
  endfunction

  function automatic logic [255:0] rand256();
    logic [255:0] value;
    for (int i = 0; i < 8; i++)
      value[32*i +: 32] = rand32();
    return value;
  endfunction

  function automatic int group_rows(bit fmt);
    return fmt ? 4 : 8;
  endfunction

  function automatic int beats_of(int rows, bit fmt);
    return rows * 4 + (rows + group_rows(fmt) - 1) / group_rows(fmt);
  endfunction

  function automatic int bytes_of(int rows, bit fmt);
    return rows * (fmt ? 136 : 132);
  endfunction

  // ==========================================================================
  // Copies
  // ==========================================================================
  function automatic void add_job(int region, int row, int rows, int fmt, int group,
                                  int frame = FRAME_OK, int param = 0);
    int j;
    int normal;
    j = jobs;
    if (j >= MAX_JOBS) begin
      fail("too many copies for the bench");
      return;
    end
    normal         = beats_of(rows, fmt);
    job_base[j]    = region * 128 + (row % 128);
    job_rows[j]    = rows;
    job_fmt[j]     = fmt != 0;
    job_group[j]   = group & 15;
    job_frame[j]   = frame;
    job_send[j]    = normal;
    job_last[j]    = normal - 1;
    if (frame == FRAME_EARLY) begin
      job_send[j]  = param + 1;
      job_last[j]  = param;
    end
    if (frame == FRAME_LATE) begin
      job_send[j]  = normal + param;
      job_last[j]  = normal + param - 1;
    end
    job_state[j]   = JOB_WAITING;
    job_offer[j]   = -1;
    job_accept[j]  = -1;
    job_beats[j]   = 0;
    job_done[j]    = -1;
    job_stalls[j]  = 0;
    jobs++;
  endfunction

  function automatic void add_random_job();
    int rows;
    rows = (feed_rows > 0) ? feed_rows : 1 + rand_below(40);
    add_job(rand_below(2), rand_below(128), rows, rand_below(2), rand_below(16));
  endfunction

  function automatic void write_elem(int index, logic [127:0] value, int j);
    int previous;
    previous = elem_job[index];
    if (previous < 0 || job_state[previous] == JOB_DONE) begin
      elem_old[index]       = elem_new[index];
      elem_old_known[index] = elem_new_known[index];
    end else
      elem_old_known[index] = 1'b0;
    elem_new[index]       = value;
    elem_new_known[index] = 1'b1;
    elem_job[index]       = j;
    elem_seen_new[index]  = 1'b0;
  endfunction

  function automatic void write_scale(int index, logic [7:0] value, int j);
    int previous;
    previous = scale_job[index];
    if (previous < 0 || job_state[previous] == JOB_DONE) begin
      scale_old[index]       = scale_new[index];
      scale_old_known[index] = scale_new_known[index];
    end else
      scale_old_known[index] = 1'b0;
    scale_new[index]       = value;
    scale_new_known[index] = 1'b1;
    scale_job[index]       = j;
    scale_seen_new[index]  = 1'b0;
  endfunction

  // One accepted beat into the model
  function automatic void apply_beat(int j, int b, logic [255:0] data);
    int per_group;
    int group;
    int offset;
    int element;
    int row_offset;
    int pair;
    int region;
    int row;
    int index;
    int row_in_group;
    int byte_index;
    if (b >= beats_of(job_rows[j], job_fmt[j]))
      return;
    per_group = 1 + 4 * group_rows(job_fmt[j]);
    group     = b / per_group;
    offset    = b % per_group;
    if (offset == 0) begin
      scale_beat = data;
      return;
    end
    element    = group * 4 * group_rows(job_fmt[j]) + offset - 1;
    row_offset = element / 4;
    pair       = element % 4;
    region     = job_base[j] / 128;
    row        = (job_base[j] % 128 + row_offset) % 128;
    index      = region * 1024 + row * 8;
    write_elem(index + 2 * pair,     data[127:0],   j);
    write_elem(index + 2 * pair + 1, data[255:128], j);
    if (pair == 0) begin
      row_in_group = row_offset % group_rows(job_fmt[j]);
      for (int w = 0; w < 8; w++) begin
        byte_index = job_fmt[j] ? 8 * row_in_group + w : 4 * row_in_group + w / 2;
        write_scale(index + w, scale_beat[8*byte_index +: 8], j);
      end
    end
  endfunction

  function automatic void forget_memories();
    for (int i = 0; i < 2048; i++) begin
      elem_new_known[i]  = 1'b0;
      elem_old_known[i]  = 1'b0;
      elem_job[i]        = -1;
      scale_new_known[i] = 1'b0;
      scale_old_known[i] = 1'b0;
      scale_job[i]       = -1;
      elem_seen_new[i]   = 1'b0;
      scale_seen_new[i]  = 1'b0;
    end
    for (int r = 0; r < 128; r++)
      acc_known[r] = '0;
  endfunction

  // ==========================================================================
  // Expectations
  // ==========================================================================
  function automatic operand_expect_t operand_expect(int region, logic [9:0] addr, logic [1:0] kind);
    operand_expect_t e;
    int index;
    int owner;
    index             = region * 1024 + int'(addr);
    e.kind            = kind;
    e.index           = index[10:0];
    owner             = elem_job[index];
    e.either          = owner >= 0 && job_state[owner] != JOB_DONE;
    e.new_known       = elem_new_known[index];
    e.old_known       = elem_old_known[index];
    e.new_data        = elem_new[index];
    e.old_data        = elem_old[index];
    owner             = scale_job[index];
    e.scale_either    = owner >= 0 && job_state[owner] != JOB_DONE;
    e.scale_new_known = scale_new_known[index];
    e.scale_old_known = scale_old_known[index];
    e.scale_new       = scale_new[index];
    e.scale_old       = scale_old[index];
    e.elem_owner      = elem_job[index];
    e.scale_owner     = scale_job[index];
    return e;
  endfunction

  // A copy that is still open may show old or new data, including a write
  // accepted after the request, since its completion has not been returned
  function automatic int judge(logic [127:0] got, bit either, bit new_known, bit old_known,
                               logic [127:0] new_value, logic [127:0] old_value,
                               bit later, bit later_known, logic [127:0] later_value);
    if (!new_known || (either && !old_known) || (later && !later_known))
      return 0;
    if (got === new_value)
      return (either && old_value !== new_value) ? 2 : 1;
    if (either && got === old_value)
      return 3;
    if (later && got === later_value)
      return 2;
    return -1;
  endfunction

  function automatic void check_operand(int port, logic rvalid, logic [127:0] data, logic [7:0] scale);
    operand_expect_t e;
    string name;
    int verdict;
    int row;
    int word;
    name = (port == 1) ? "B" : "A";
    e    = port_expect[port][(cycle - LATENCY) & 7];
    port_expect[port][(cycle - LATENCY) & 7].kind = NONE;
    if (e.kind == MUST && rvalid !== 1'b1)
      fail($sformatf("port %s: no rvalid 5 cycles after the request for word %0d", name, e.index % 1024));
    if (e.kind == NONE && rvalid !== 1'b0)
      fail($sformatf("port %s: rvalid=%b with no request 5 cycles earlier", name, rvalid));
    if (e.kind == MAY && rvalid !== 1'b1 && rvalid !== 1'b0)
      fail($sformatf("port %s: rvalid unknown", name));
    if (rvalid === 1'b1 && latency_queue[port].size() > 0) begin
      int issued;
      issued = latency_queue[port].pop_front();
      if (cycle - issued > latency_worst)
        latency_worst = cycle - issued;
      latency_count++;
    end
    if (rvalid !== 1'b1 || e.kind == NONE)
      return;
    row  = (e.index % 1024) / 8;
    word = e.index % 8;

    // Element word
    verdict = judge(data, e.either, e.new_known, e.old_known, e.new_data, e.old_data,
                    elem_job[e.index] != e.elem_owner, elem_new_known[e.index], elem_new[e.index]);
    if (verdict < 0)
      fail($sformatf("port %s row %0d word %0d: data %h, expected %h%s", name, row, word, data, e.new_data,
                     e.either ? $sformatf(" or the previous %h", e.old_data) : ""));
    if (verdict != 0)
      checked_words++;
    if (verdict == 2)
      seen_new_word++;
    if (verdict == 3)
      seen_old_word++;

    // Once the new value has been returned, it stays
    if (verdict == 3 && elem_seen_new[e.index] && elem_job[e.index] == e.elem_owner)
      fail($sformatf("port %s row %0d word %0d: old data returned after the new data", name, row, word));
    if (verdict > 0 && elem_new_known[e.index] && data === elem_new[e.index])
      elem_seen_new[e.index] = 1'b1;

    // Scale byte
    verdict = judge({120'd0, scale}, e.scale_either, e.scale_new_known, e.scale_old_known,
                    {120'd0, e.scale_new}, {120'd0, e.scale_old},
                    scale_job[e.index] != e.scale_owner, scale_new_known[e.index], {120'd0, scale_new[e.index]});
    if (verdict < 0)
      fail($sformatf("port %s row %0d word %0d: scale %h, expected %h%s", name, row, word, scale, e.scale_new,
                     e.scale_either ? $sformatf(" or the previous %h", e.scale_old) : ""));
    if (verdict != 0)
      checked_scales++;
    if (verdict == 2)
      seen_new_scale++;
    if (verdict == 3)
      seen_old_scale++;
    if (verdict == 3 && scale_seen_new[e.index] && scale_job[e.index] == e.scale_owner)
      fail($sformatf("port %s row %0d word %0d: old scale returned after the new scale", name, row, word));
    if (verdict > 0 && scale_new_known[e.index] && scale === scale_new[e.index])
      scale_seen_new[e.index] = 1'b1;
  endfunction
  function automatic bit lanes_match(logic [255:0] data, logic [255:0] value, logic [7:0] known);
    for (int l = 0; l < 8; l++)
      if (known[l] && data[32*l +: 32] !== value[32*l +: 32])
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void check_drain_row(logic [255:0] data, logic last);
    drain_row_t head;
    drain_version_t expected;
    bit found;
    bit matched;
    drain_version_t kept [$];
    if (drain_queue.size() == 0) begin
      fail("drain data with no drain row outstanding");
      return;
    end
    head = drain_queue.pop_front();
    drain_rows_seen++;
    if (last !== head.last)
      fail($sformatf("drain row %0d: drain_last=%b, expected %b", head.row, last, head.last));
    if (head.last)
      drain_last_seen++;
    // The row as left by every write issued before its issue cycle
    found = 1'b0;
    foreach (drain_versions[i]) begin
      if (drain_versions[i].row == head.row) begin
        if (drain_versions[i].cycle < cycle - LATENCY) begin
          expected = drain_versions[i];
          found    = 1'b1;
        end
      end else
        kept.push_back(drain_versions[i]);
    end
    matched = found && lanes_match(data, expected.value, expected.known);
    drain_versions = kept;
    if (drain_pending[head.row] > 0)
      drain_pending[head.row]--;
    if (!matched)
      fail($sformatf("drain row %0d: data %h, expected %h (known lanes %b)", head.row, data, expected.value, expected.known));
  endfunction

  function automatic void check_accumulators();
    acc_expect_t e;
    logic valid;
    logic drain;
    e     = acc_expect[(cycle - LATENCY) & 7];
    acc_expect[(cycle - LATENCY) & 7].kind = NONE;
    valid = arr_acc_rd_valid;
    drain = arr_drain_data_valid;
    if (valid === 1'b1 && drain === 1'b1)
      fail("arr_acc_rd_valid and arr_drain_data_valid together");
    if (e.kind == MUST && valid !== 1'b1)
      fail($sformatf("accumulator read of row %0d: no rd_valid after 5 cycles", e.row));
    if (e.kind == NONE && valid !== 1'b0)
      fail($sformatf("accumulator rd_valid=%b with no read 5 cycles earlier", valid));
    if (valid === 1'b1 && e.kind != NONE && e.known != '0)
      checked_rows++;
    if (valid === 1'b1 && e.kind != NONE && !lanes_match(arr_acc_rd_data, e.value, e.known))
      fail($sformatf("accumulator row %0d: data %h, expected %h (known lanes %b)", e.row, arr_acc_rd_data, e.value, e.known));
    if (drain === 1'b1)
      check_drain_row(arr_acc_rd_data, arr_drain_last);
    else if (drain !== 1'b0)
      fail("arr_drain_data_valid unknown");
    else if (drain_queue.size() > 0 && e.kind == NONE && !in_core_reset
             && cycle - LATENCY >= drain_queue[0].accept)
      fail($sformatf("drain row %0d not read in a cycle with no accumulator read", drain_queue[0].row));
    if (drain_queue.size() > LATENCY + 1 && arr_drain_ready === 1'b1)
      fail("arr_drain_ready high while a drain is active");
  endfunction

  function automatic void check_completion();
    int j;
    if (smem_done_valid !== 1'b1)
      return;
    if (done_queue.size() == 0) begin
      fail($sformatf("completion (group %0d, %0d bytes) with no copy outstanding", smem_done_group, smem_done_bytes));
      return;
    end
    j = done_queue.pop_front();
    if (smem_done_group !== job_group[j][3:0])
      fail($sformatf("copy %0d: completion group %0d, expected %0d", j, smem_done_group, job_group[j]));
    if (smem_done_bytes !== ((job_frame[j] == FRAME_OK) ? 15'(bytes_of(job_rows[j], job_fmt[j])) : 15'd0))
      fail($sformatf("copy %0d: completion bytes %0d, expected %0d", j, smem_done_bytes,
                     (job_frame[j] == FRAME_OK) ? bytes_of(job_rows[j], job_fmt[j]) : 0));
    if (job_beats[j] < job_send[j] && job_frame[j] != FRAME_LATE)
      fail($sformatf("copy %0d completed after %0d of its %0d beats", j, job_beats[j], job_send[j]));
    if (job_frame[j] == FRAME_LATE && job_beats[j] < beats_of(job_rows[j], job_fmt[j]))
      fail($sformatf("copy %0d completed after %0d of the %0d beats of its descriptor", j, job_beats[j],
                     beats_of(job_rows[j], job_fmt[j])));
    if (done_barred)
      fail($sformatf("copy %0d completed while a bank of its region was read in every cycle", j));
    job_state[j] = JOB_DONE;
    job_done[j]  = cycle;
    if (job_frame[j] != FRAME_OK)
      fault_done(j);
    if (job_frame[j] == FRAME_OK && job_rows[j] == 32 && job_offer[j] >= 0) begin
      tile_count++;
      if (cycle - job_offer[j] > tile_worst)
        tile_worst = cycle - job_offer[j];
    end
  endfunction

  // smem_ready follows the open transfers in every cycle. Where the bench
  // keeps the banks free, the intake's two entries and its sequencer are
  // modelled as well, and smem_ready must match cycle by cycle.
  function automatic void check_intake_ready();
    if (in_core_reset || !ready_known)
      return;
    if (smem_ready === 1'b1 && !ready_open)
      fail($sformatf("smem_ready high with every transfer closed (%0d descriptors, %0d beats with smem_last)",
                     descs_taken, lasts_taken));
    if (ready_exact) begin
      if (smem_ready !== ready_expect)
        fail($sformatf("smem_ready=%b, expected %b (%0d beats held, sequencer %s)", smem_ready, ready_expect,
                       intake_held_now, intake_running ? "running" : "stopped"));
      ready_checked++;
    end
  endfunction

  function automatic void check_controls();
    if ($isunknown({smem_ready, smem_desc_ready, smem_done_valid, arr_ready, arr_a_rvalid, arr_b_rvalid,
                    arr_acc_rd_valid, arr_drain_ready, arr_drain_data_valid}))
      fail($sformatf("control output unknown: smem_ready=%b desc_ready=%b done=%b arr_ready=%b rvalid=%b%b acc=%b drain=%b%b",
                     smem_ready, smem_desc_ready, smem_done_valid, arr_ready, arr_a_rvalid, arr_b_rvalid,
                     arr_acc_rd_valid, arr_drain_ready, arr_drain_data_valid));
    if (arr_drain_data_valid === 1'b1 && $isunknown(arr_drain_last))
      fail("arr_drain_last unknown with drain data");
    // Outside shift each scan_out follows the last core_clk flop of its chain,
    // whose value is free, so only a change within the cycle is an error.
    if (scan_out !== scan_out_early)
      fail($sformatf("scan_out changed within the cycle: %h to %h", scan_out_early, scan_out));

    // Ports closed while the core is in reset
    if (in_core_reset && cycle >= reset_assert + reset_delay && (reset_applied || cycle <= reset_release + 2)) begin
      if (smem_ready !== 1'b0 || smem_desc_ready !== 1'b0 || arr_ready !== 1'b0 || arr_drain_ready !== 1'b0)
        fail($sformatf("ready high in core reset: smem=%b desc=%b arr=%b drain=%b", smem_ready, smem_desc_ready, arr_ready, arr_drain_ready));
      if (smem_done_valid !== 1'b0 || arr_a_rvalid !== 1'b0 || arr_b_rvalid !== 1'b0
          || arr_acc_rd_valid !== 1'b0 || arr_drain_data_valid !== 1'b0)
        fail("valid high in core reset");
    end

    // Intake and drain closed while arr_ready stays low
    if (ready_history[6:0] == '0 && (desc_history[3] || drain_history[3]))
      fail($sformatf("cycle %0d: desc_ready=%b drain_ready=%b while arr_ready is low", cycle - 3, desc_history[3], drain_history[3]));
  endfunction

  // ==========================================================================
  // Handshakes
  // ==========================================================================
  function automatic void accept_operands(bit ready);
    logic [1:0] kind;
    kind = in_core_reset ? MAY : MUST;
    port_expect[0][cycle & 7] = '0;
    port_expect[1][cycle & 7] = '0;
    if (arr_a_valid && ready) begin
      port_expect[0][cycle & 7] = operand_expect(0, arr_a_addr, kind);
      if (kind == MUST)
        latency_queue[0].push_back(cycle);
    end
    if (arr_b_valid && ready) begin
      port_expect[1][cycle & 7] = operand_expect(1, arr_b_addr, kind);
      if (kind == MUST)
        latency_queue[1].push_back(cycle);
    end
  endfunction

  function automatic void accept_accumulators(bit ready);
    acc_expect_t e;
    int row;
    e = '0;
    if (arr_acc_rd_en && ready) begin
      e.kind  = in_core_reset ? MAY : MUST;
      e.row   = arr_acc_rd_addr;
      e.value = acc_value[arr_acc_rd_addr];
      e.known = acc_known[arr_acc_rd_addr];
      if (arr_acc_wr_en && arr_acc_wr_addr == arr_acc_rd_addr && (arr_acc_wr_mask & e.known) != 0)
        hazard_same++;
      if (last_wr_cycle[arr_acc_rd_addr] == cycle - 1)
        hazard_next++;
      if (last_wr_cycle[arr_acc_rd_addr] == cycle - 2)
        hazard_second++;
    end
    acc_expect[cycle & 7] = e;

    for (int i = 3; i > 0; i--) begin
      recent_wr_row[i]  = recent_wr_row[i-1];
      recent_wr_mask[i] = recent_wr_mask[i-1];
    end
    recent_wr_mask[0] = '0;
    if (arr_acc_wr_en && ready) begin
      row = arr_acc_wr_addr;
      for (int l = 0; l < 8; l++)
        if (arr_acc_wr_mask[l]) begin
          acc_value[row][32*l +: 32] = arr_acc_wr_data[32*l +: 32];
          acc_known[row][l]          = !in_core_reset;
        end
      recent_wr_row[0]   = row;
      recent_wr_mask[0]  = arr_acc_wr_mask;
      last_wr_cycle[row] = cycle;
      if (drain_pending[row] > 0)
        drain_versions.push_back('{row: row[6:0], cycle: cycle, known: acc_known[row], value: acc_value[row]});
    end
  endfunction

  function automatic void accept_drain();
    int row;
    if (!(arr_drain_valid && arr_drain_ready === 1'b1))
      return;
    drain_want = 1'b0;
    for (int i = 0; i <= int'(arr_drain_rows); i++) begin
      row = (int'(arr_drain_row) + i) % 128;
      drain_queue.push_back('{row: row[6:0], last: (i == int'(arr_drain_rows)), accept: cycle});
      drain_versions.push_back('{row: row[6:0], cycle: cycle - 1, known: acc_known[row], value: acc_value[row]});
      drain_pending[row]++;
    end
  endfunction

  function automatic void accept_copy_traffic();
    if (smem_desc_valid && smem_desc_ready === 1'b1) begin
      job_state[desc_next]  = JOB_OPEN;
      job_accept[desc_next] = cycle;
      done_queue.push_back(desc_next);
      desc_next++;
    end
    // A beat taken in the cycle that asserts the core reset belongs to the
    // copy that the reset drops, and it may still be written
    if (smem_valid && smem_ready === 1'b1) begin
      if (junk_now)
        fail("beat accepted with no descriptor active");
      else if (beat_job >= desc_next && dropped_job >= 0) begin
        apply_beat(dropped_job, dropped_beat, smem_data);
        if (dropped_beat == fault_beat(dropped_job))
          fault_taken(dropped_job, 1'b0);
        dropped_beat++;
      end else begin
        apply_beat(beat_job, beat_index, smem_data);
        if (beat_index == fault_beat(beat_job))
          fault_taken(beat_job, 1'b1);
        beat_take_ns = core_edge_ns + core_high_ns + core_low_ns;
        job_beats[beat_job]++;
        beat_index++;
        beat_fresh = 1'b0;
        if (beat_index == job_send[beat_job]) begin
          beat_job++;
          beat_index = 0;
        end
      end
    end
  endfunction

  // Sets the expectation for the next cycle from this cycle's transfers.
  // The sequencer takes the head beat in every cycle in which it runs, which
  // holds only while the banks take every word.
  function automatic void intake_step();
    bit taken;
    bit pop;
    bit popped_last;
    int fill;
    if (in_core_reset) begin
      descs_taken    = 0;
      lasts_taken    = 0;
      ready_known    = 1'b0;
      intake_held.delete();
      intake_running = 1'b0;
      intake_started = 0;
      return;
    end
    taken       = smem_valid && smem_ready === 1'b1;
    pop         = intake_running && intake_held.size() > 0;
    popped_last = 1'b0;
    fill        = intake_held.size() + int'(smem_ready === 1'b1) - int'(pop);
    if (pop)
      popped_last = intake_held.pop_front();
    if (taken) begin
      intake_held.push_back(smem_last);
      if (smem_last)
        lasts_taken++;
    end
    ready_open      = descs_taken > lasts_taken;
    ready_expect    = ready_open && fill <= 1;
    intake_held_now = intake_held.size();

    // Sequencer start and stop
    if (!intake_running && descs_taken > intake_started) begin
      intake_running = 1'b1;
      intake_started++;
    end else if (popped_last)
      intake_running = 1'b0;

    if (smem_desc_valid && smem_desc_ready === 1'b1)
      descs_taken++;
    ready_known = 1'b1;
  endfunction

  // The model starts from an empty intake, so every transfer must be closed
  // and its beats taken by the sequencer
  task automatic exact_ready_on(input string what);
    int start;
    start = cycle;
    while (ready_open || !ready_known) begin
      @(posedge core_clk);
      if (cycle - start > 2000)
        give_up($sformatf("%s: a transfer still open after 2000 cycles", what));
    end
    cycles(8);
    intake_held.delete();
    intake_running = 1'b0;
    intake_started = descs_taken;
    ready_exact    = 1'b1;
  endtask

  // ==========================================================================
  // Core reset bookkeeping
  // ==========================================================================
  function automatic void core_reset_begins();
    reset_applied = 1'b1;
    in_core_reset = 1'b1;
    reset_assert  = cycle;

    // scan_mode bypasses the synchronizer, so the reset acts at the first edge
    reset_delay   = (scan_mode === 1'b1) ? 1 : 3;
    for (int p = 0; p < 2; p++) begin
      for (int s = 0; s < 8; s++)
        if (port_expect[p][s].kind == MUST)
          port_expect[p][s].kind = MAY;
      latency_queue[p].delete();
    end
    for (int s = 0; s < 8; s++)
      if (acc_expect[s].kind == MUST)
        acc_expect[s].kind = MAY;

    // Writes still in the pipeline may be lost
    for (int i = 0; i < 4; i++)
      for (int l = 0; l < 8; l++)
        if (recent_wr_mask[i][l])
          acc_known[recent_wr_row[i]][l] = 1'b0;

    // Copies not yet accepted are given up
    dropped_job  = (beat_job < desc_next) ? beat_job : -1;
    dropped_beat = beat_index;
    for (int j = desc_next; j < jobs; j++)
      job_state[j] = JOB_ABORTED;
    desc_next  = jobs;
    beat_job   = jobs;
    beat_index = 0;
    beat_fresh = 1'b0;
    drain_want = 1'b0;
    if (bist_active) begin
      bist_active = 1'b0;
      forget_memories();
    end
    count_reset();
  endfunction

  function automatic void core_reset_flush();
    while (done_queue.size() > 0)
      job_state[done_queue.pop_front()] = JOB_ABORTED;
    drain_queue.delete();
    drain_versions.delete();
    for (int r = 0; r < 128; r++)
      drain_pending[r] = 0;
  endfunction

  // ==========================================================================
  // FRAME_ERRORS model
  // ==========================================================================
  // Last core_clk edge at or before time_ns
  function automatic int core_edge_at(real time_ns);
    return cycle + int'($floor((time_ns - core_edge_ns) / (core_high_ns + core_low_ns) + 1.0e-6));
  endfunction

  function automatic real core_edge_time(int index);
    return core_edge_ns + (index - cycle) * (core_high_ns + core_low_ns);
  endfunction

  // A clear acts at the fourth core_clk edge after the write's final edge,
  // or at the fifth when the first of them falls in the sampling window
  function automatic count_event_t clear_window(real write_ns, int serial);
    count_event_t clear;
    int next;
    next         = core_edge_at(write_ns - 0.0005) + 1;
    clear.first  = next + CLEAR_EDGE - 1;
    clear.last   = (core_edge_time(next) - write_ns < SYNC_WINDOW) ? clear.first + 1 : clear.first;
    clear.sure   = 1'b1;
    clear.job    = serial;
    return clear;
  endfunction

  // Beat of a copy at which its framing fault is found, or -1
  function automatic int fault_beat(int j);
    if (job_frame[j] == FRAME_EARLY)
      return job_last[j];
    if (job_frame[j] == FRAME_LATE)
      return beats_of(job_rows[j], job_fmt[j]) - 1;
    return -1;
  endfunction

  // A faulty beat is registered at the edge after it is taken, so the count
  // can take it one edge later at the earliest. A beat taken as a core reset
  // begins may be counted just before the reset acts, or never.
  function automatic void fault_taken(int j, bit sure);
    frame_faults.push_back('{first: cycle + 2, last: sure ? NEVER : cycle + 2, sure: sure, job: j});
  endfunction

  // The count is taken to hold a frame error by the cycle of its copy's
  // zero-byte completion at the latest
  function automatic void fault_done(int j);
    for (int i = frame_faults.size() - 1; i >= 0; i--)
      if (frame_faults[i].job == j && frame_faults[i].last == NEVER) begin
        frame_faults[i].last = cycle;
        return;
      end
  endfunction

  // A core reset clears the count at the edge where it acts and may drop
  // frame errors still on their way. Until the status has crossed again, a
  // read can show any snapshot from before the reset.
  function automatic void count_reset();
    int acts;
    acts = reset_assert + reset_delay;
    foreach (frame_faults[i])
      if (frame_faults[i].last == NEVER) begin
        frame_faults[i].last = acts - 1;
        frame_faults[i].sure = 1'b0;
      end
    frame_clears.push_back('{first: acts, last: acts, sure: 1'b1, job: 0});
    count_in_reset = 1'b1;
    if (pclk_count > STATUS_LAG) begin
      count_floor     = core_edge_at(pclk_edges[(pclk_count - 1 - STATUS_LAG) % 32]);
      count_floor_set = 1'b1;
    end
  endfunction

  // Lowest and highest count in any core cycle from first to last. An error
  // counted at the edge where a clear acts stays in the count.
  function automatic void count_bounds(input int first, input int last, output int low, output int high);
    int acted;
    int settled;
    int must;
    int may;
    low  = COUNT_MAX;
    high = 0;
    for (int s = first; s <= last; s++) begin
      acted   = -NEVER;
      settled = -NEVER;
      foreach (frame_clears[k]) begin
        if (frame_clears[k].first <= s)
          acted = max_of(acted, min_of(frame_clears[k].last, s));
        if (frame_clears[k].sure && frame_clears[k].last <= s)
          settled = max_of(settled, frame_clears[k].first);
      end
      must = 0;
      may  = 0;
      foreach (frame_faults[i]) begin
        if (frame_faults[i].sure && frame_faults[i].first >= acted && frame_faults[i].last <= s)
          must++;
        if (frame_faults[i].first <= s && frame_faults[i].last >= settled)
          may++;
      end
      low  = min_of(low, must);
      high = max_of(high, min_of(may, COUNT_MAX));
    end
  endfunction

  function automatic int min_of(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic int max_of(int a, int b);
    return (a > b) ? a : b;
  endfunction

  // Errors and clears before the last clear known to have acted by edge first
  function automatic void count_prune(int first);
    int start;
    count_event_t kept [$];
    start = -NEVER;
    foreach (frame_clears[k])
      if (frame_clears[k].sure && frame_clears[k].last <= first)
        start = max_of(start, frame_clears[k].first);
    foreach (frame_faults[i])
      if (frame_faults[i].last >= start)
        kept.push_back(frame_faults[i]);
    frame_faults = kept;
    kept.delete();
    foreach (frame_clears[k])
      if (frame_clears[k].last >= start)
        kept.push_back(frame_clears[k]);
    frame_clears = kept;
  endfunction

  // A read shows the snapshot of one core cycle. Every change made by the
  // apb_pclk edge STATUS_LAG cycles before the setup phase has reached it,
  // and none made after the edge that precedes the setup phase.
  function automatic void check_count_read(logic [31:0] value);
    int setup;
    int first;
    int last;
    int low;
    int high;
    setup = pclk_count - 2;
    if (setup <= STATUS_LAG)
      return;
    first = core_edge_at(pclk_edges[(setup - STATUS_LAG) % 32] - 0.0005);
    last  = core_edge_at(pclk_edges[(setup - 1) % 32] - 0.0005);
    if (count_in_reset || setup - count_release <= STATUS_LAG) begin
      if (!count_floor_set)
        return;
      first = min_of(first, count_floor);
    end
    frame_reads++;
    count_prune(first);
    count_bounds(first, last, low, high);
    if (value[31:16] !== '0 || $isunknown(value) || int'(value[15:0]) < low || int'(value[15:0]) > high)
      fail($sformatf("FRAME_ERRORS read 0x%08h, expected %0d to %0d from the frame errors and clears before it",
                     value, low, high));
  endfunction

  // ==========================================================================
  // Next inputs
  // ==========================================================================
  function automatic void plan_operand(int port, output logic valid, output logic [9:0] addr);
    int a;
    valid = 1'b0;
    addr  = 10'(rand32());
    if (rd_mode[port] == READ_LIST) begin
      a = rd_list[port][rd_pos[port] % rd_list[port].size()];
      rd_pos[port]++;
      valid = a >= 0;
      if (valid)
        addr = 10'(a);
      return;
    end
    if (rd_mode[port] == READ_OFF || rand_below(100) >= rd_rate[port])
      return;
    valid = 1'b1;
    if (rd_mode[port] == READ_RANDOM)
      a = rd_lo[port] + rand_below(rd_span[port]);
    else begin
      a = rd_lo[port] + rd_pos[port] % rd_span[port];
      rd_pos[port] = (rd_pos[port] + rd_step[port]) % (rd_span[port] * 16);
    end
    addr = 10'(a % 1024);
  endfunction

  function automatic void plan_next();
    bit quiet;
    bit held;
    quiet         = in_core_reset && cycle < reset_assert + 6;
    next_core_rst_n = !want_core_reset;

    // Copy feeder
    if (feed_enable && !quiet && jobs - desc_next < feed_ahead && jobs < MAX_JOBS - 1)
      add_random_job();

    // Descriptors
    next_desc_valid = 1'b0;
    next_desc_base  = 8'(rand32());
    next_desc_rows  = 7'(rand32());
    next_desc_fmt   = 1'(rand32());
    next_desc_group = 4'(rand32());
    if (desc_enable && !quiet && desc_next < jobs) begin
      next_desc_valid = 1'b1;
      next_desc_base  = 8'(job_base[desc_next]);
      next_desc_rows  = 7'(job_rows[desc_next] - 1);
      next_desc_fmt   = job_fmt[desc_next];
      next_desc_group = 4'(job_group[desc_next]);
    end

    // Beats are held until taken
    held          = smem_valid && smem_ready !== 1'b1 && !junk_now;
    next_smem_valid = 1'b0;
    next_smem_last  = 1'b0;
    next_junk       = 1'b0;
    next_smem_data  = beat_data;
    if (beat_enable && !quiet && beat_job < desc_next && cycle >= beat_from
        && !(beat_job == hold_job && beat_index >= hold_beat)) begin
      if (held || rand_below(100) < beat_rate) begin
        if (!beat_fresh) begin
          beat_data  = rand256();
          beat_fresh = 1'b1;
        end
        next_smem_valid = 1'b1;
        next_smem_data  = beat_data;
        next_smem_last  = (beat_index == job_last[beat_job]);
        if (beat_index == 0 && job_offer[beat_job] < 0)
          job_offer[beat_job] = cycle + 1;
      end
    end else if (junk_enable && !quiet) begin
      next_smem_valid = 1'b1;
      next_smem_data  = rand256();
      next_smem_last  = 1'(rand32());
      next_junk       = 1'b1;
    end

    // Operand reads
    plan_operand(0, next_a_valid, next_a_addr);
    plan_operand(1, next_b_valid, next_b_addr);

    // Accumulators
    next_rd_en   = 1'b0;
    next_rd_addr = 7'(rand32());
    next_wr_en   = 1'b0;
    next_wr_addr = 7'(rand32());
    next_wr_mask = 8'(rand32());
    next_wr_data = rand256();
    if (acc_fill > 0) begin
      next_wr_en   = 1'b1;
      next_wr_addr = 7'(128 - acc_fill);
      next_wr_mask = 8'hFF;
    end else if (acc_enable) begin
      next_rd_en   = rand_below(100) < acc_rd_rate;
      next_rd_addr = 7'(acc_lo + rand_below(acc_span));
      next_wr_en   = rand_below(100) < acc_wr_rate;
      next_wr_addr = 7'(acc_lo + rand_below(acc_span));
      if (rand_below(4) == 0)
        next_wr_mask = 8'hFF;
    end

    // Drain request
    next_drain_valid = drain_want && !quiet;
    next_drain_row   = 7'(drain_first);
    next_drain_rows  = 7'(drain_count - 1);
  endfunction

  task automatic apply_core_inputs();
    core_rst_n      = next_core_rst_n;
    smem_valid      = next_smem_valid;
    smem_last       = next_smem_last;
    smem_data       = next_smem_data;
    junk_now        = next_junk;
    smem_desc_valid = next_desc_valid;
    smem_desc_base  = next_desc_base;
    smem_desc_rows  = next_desc_rows;
    smem_desc_fmt   = next_desc_fmt;
    smem_desc_group = next_desc_group;
    arr_a_valid     = next_a_valid;
    arr_a_addr      = next_a_addr;
    arr_b_valid     = next_b_valid;
    arr_b_addr      = next_b_addr;
    arr_acc_rd_en   = next_rd_en;
    arr_acc_rd_addr = next_rd_addr;
    arr_acc_wr_en   = next_wr_en;
    arr_acc_wr_addr = next_wr_addr;
    arr_acc_wr_mask = next_wr_mask;
    arr_acc_wr_data = next_wr_data;
    arr_drain_valid = next_drain_valid;
    arr_drain_row   = next_drain_row;
    arr_drain_rows  = next_drain_rows;
  endtask

  // ==========================================================================
  // Directed reads of one row
  // ==========================================================================
  // A start in the current cycle drives the port at once, so the first read
  // can fall in the cycle of the event that triggers it
  function automatic void watch_reads_start(bit now);
    rd_mode[watch_port] = READ_WALK;
    rd_lo[watch_port]   = watch_row * 8;
    rd_span[watch_port] = 8;
    rd_step[watch_port] = 1;
    rd_rate[watch_port] = 100;
    rd_pos[watch_port]  = 0;
    watch_started       = cycle + 1;
    if (now) begin
      if (watch_port == 0) begin
        arr_a_valid = 1'b1;
        arr_a_addr  = 10'(watch_row * 8);
      end else begin
        arr_b_valid = 1'b1;
        arr_b_addr  = 10'(watch_row * 8);
      end
      rd_pos[watch_port] = 1;
      watch_started      = cycle;
    end
  endfunction

  function automatic void watch_step();
    if (watch_done_job >= 0 && job_state[watch_done_job] == JOB_DONE) begin
      watch_done_job = -1;
      watch_reads_start(1'b1);
    end
    if (watch_beat_job >= 0 && smem_valid && smem_ready === 1'b1 && !junk_now
        && beat_job == watch_beat_job && beat_index == watch_beat) begin
      watch_beat_job = -1;
      watch_trigger  = cycle;
      if (watch_delay == 0)
        watch_reads_start(1'b1);
      else
        watch_countdown = watch_delay;
    end
  endfunction

  // ==========================================================================
  // One core cycle: check, account and plan
  // ==========================================================================
  function automatic void core_step();
    bit ready;
    ready = arr_ready === 1'b1;

    // Reset progress
    if (core_rst_n === 1'b0 && !reset_applied)
      core_reset_begins();
    if (core_rst_n === 1'b1 && reset_applied) begin
      reset_applied  = 1'b0;
      reset_release  = cycle;
      count_in_reset = 1'b0;
      count_release  = pclk_count;
    end
    if (in_core_reset && !reset_applied && ready) begin
      in_core_reset = 1'b0;
      if (checking && cycle != reset_release + 3)
        fail($sformatf("arr_ready rose %0d cycles after core_rst_n, expected 3", cycle - reset_release));
    end

    ready_history = {ready_history[6:0], ready};
    desc_history  = {desc_history[6:0],  smem_desc_ready === 1'b1};
    drain_history = {drain_history[6:0], arr_drain_ready === 1'b1};

    // Outputs of this cycle
    if (checking) begin
      check_controls();
      check_intake_ready();
      check_operand(0, arr_a_rvalid, arr_a_data, arr_a_scale);
      check_operand(1, arr_b_rvalid, arr_b_data, arr_b_scale);
      check_accumulators();
      check_completion();
    end
    if (in_core_reset && cycle == reset_assert + 5)
      core_reset_flush();

    // BIST seen from arr_ready
    if (checking && !in_core_reset) begin
      if (prev_arr_ready && !ready) begin
        bist_active = 1'b1;
        bist_start  = cycle;
        bist_starts++;
      end
      if (!prev_arr_ready && ready && bist_active) begin
        bist_active = 1'b0;
        bist_low    = cycle - bist_start;
        bist_ends++;
        foreach (done_queue[i])
          if (job_accept[done_queue[i]] < bist_start)
            fail($sformatf("copy %0d accepted before the BIST request was still open after the BIST", done_queue[i]));
        if (drain_queue.size() > 0 && drain_queue[0].accept < bist_start)
          fail("drain accepted before the BIST request still open after the BIST");
        forget_memories();
      end
    end
    prev_arr_ready = ready;

    // Transfers of this cycle
    watch_step();
    accept_operands(ready);
    accept_drain();
    accept_accumulators(ready);
    if (arr_acc_wr_en && ready && acc_fill > 0)
      acc_fill--;
    if (checking && rate_check && smem_valid && !junk_now && beat_index > 0 && smem_ready !== 1'b1) begin
      if (beat_index > 3 || job_stalls[beat_job] > 0)
        fail($sformatf("beat %0d of copy %0d not taken in the cycle it was offered", beat_index, beat_job));
      job_stalls[beat_job]++;
    end
    intake_step();
    accept_copy_traffic();

    if (watch_countdown > 0) begin
      if (watch_countdown == 1)
        watch_reads_start(1'b0);
      watch_countdown--;
    end
    plan_next();
  endfunction

  initial begin : core_driver
    for (int p = 0; p < 2; p++) begin
      rd_mode[p] = READ_OFF;
      rd_rate[p] = 100;
      rd_lo[p]   = 0;
      rd_span[p] = 1024;
      rd_step[p] = 1;
      rd_pos[p]  = 0;
      for (int s = 0; s < 8; s++)
        port_expect[p][s] = '0;
    end
    for (int s = 0; s < 8; s++)
      acc_expect[s] = '0;
    for (int r = 0; r < 128; r++) begin
      acc_value[r]     = '0;
      drain_pending[r] = 0;
      last_wr_cycle[r] = -10;
    end
    for (int i = 0; i < 4; i++) begin
      recent_wr_row[i]  = 0;
      recent_wr_mask[i] = '0;
    end
    for (int i = 0; i < 2048; i++) begin
      elem_new[i]  = '0;
      elem_old[i]  = '0;
      scale_new[i] = '0;
      scale_old[i] = '0;
    end
    forget_memories();
    forever begin
      @(posedge core_clk);
      cycle++;
      core_edge_ns = $realtime;
      #(drive_ns);
      scan_out_early = scan_out;
      apply_core_inputs();
      #(sample_ns);
      core_step();
    end
  end

  // ==========================================================================
  // TAP reset pulses
  // ==========================================================================
  // The core must sample every low pulse of tap_trst_n clear of
  // metastability, or the start toggle that the pulse clears reads as a start
  initial begin : trst_monitor
    real fell_ns;
    fell_ns = 0.0;
    forever begin
      @(tap_trst_n);
      if (tap_trst_n === 1'b0)
        fell_ns = $realtime;
      else if (tap_trst_n === 1'b1 && $realtime - fell_ns < trst_min_ns - 0.0005)
        fail($sformatf("tap_trst_n low for %0.3f ns, below the minimum of %0d core_clk periods (%0.3f ns)",
                       $realtime - fell_ns, TRST_CYCLES, trst_min_ns));
    end
  end

  // ==========================================================================
  // APB
  // ==========================================================================
  initial begin : apb_monitor
    forever begin
      @(posedge apb_pclk);
      if (apb_presetn === 1'b0)
        apb_reset_seen = 1'b1;
      else if (apb_presetn === 1'b1)
        apb_reset_seen = 1'b0;
      #4.0;
      if (apb_checking && apb_reset_seen && apb_pready !== 1'b0)
        fail($sformatf("apb_pready=%b while the APB logic is in reset", apb_pready));
    end
  end

  // Every FRAME_ERRORS write that completes starts a clear at its final
  // edge, and every read is checked against the clears and frame errors
  // before it. A clear may be lost only when apb_presetn is first sampled
  // low at the edge after its final edge, and the reset returns the clear
  // toggle to 0 without a clear.
  initial begin : count_monitor
    bit clear_access;
    bit in_reset;
    int serial;
    int clear_edge;
    clear_access = 1'b0;
    in_reset     = 1'b0;
    serial       = 0;
    clear_edge   = -2;
    forever begin
      @(posedge apb_pclk);
      pclk_edges[pclk_count % 32] = $realtime;
      pclk_count++;

      // Write completed at this edge
      if (clear_access && apb_presetn === 1'b1) begin
        serial++;
        frame_clears.push_back(clear_window($realtime, serial));
        clear_parity = 1 - clear_parity;
        clear_edge   = pclk_count;
      end
      clear_access = 1'b0;

      // APB reset
      if (apb_presetn !== 1'b1) begin
        if (!in_reset && pclk_count == clear_edge + 1)
          foreach (frame_clears[k])
            if (frame_clears[k].job == serial)
              frame_clears[k].sure = 1'b0;
        clear_parity = 0;
      end
      in_reset = apb_presetn !== 1'b1;

      // Access phase
      #4.0;
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
        if (apb_paddr[11:2] == REG_FRAME[11:2] && apb_pwrite === 1'b1)
          clear_access = 1'b1;
        else if (apb_paddr[11:2] == REG_FRAME[11:2] && checking && apb_checking)
          check_count_read(apb_prdata);
      end
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr);
    bit done;
    rdata = 'x;
    slverr = 1'bx;
    @(posedge apb_pclk);
    #1.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = addr;
    apb_pwdata  = wdata;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    #3.0;
    done = apb_pready === 1'b1;
    if (!done)
      fail($sformatf("APB %s of 0x%03h: pready=%b in the access phase", write ? "write" : "read", addr, apb_pready));
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    @(posedge apb_pclk);
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_accesses++;
  endtask

  task automatic apb_read(input logic [11:0] addr, output logic [31:0] rdata);
    logic slverr;
    apb_access(1'b0, addr, '0, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("APB read of 0x%03h: pslverr=%b", addr, slverr));
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic slverr;
    apb_access(1'b1, addr, wdata, rdata, slverr);
    if (slverr !== 1'b0)
      fail($sformatf("APB write of 0x%03h: pslverr=%b", addr, slverr));
  endtask

  task automatic apb_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] rdata;
    apb_read(addr, rdata);
    if ((rdata & mask) !== (value & mask))
      fail($sformatf("APB read of 0x%03h: 0x%08h, expected 0x%08h (mask 0x%08h)", addr, rdata, value, mask));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] addr);
    logic [31:0] rdata;
    logic slverr;
    apb_access(write, addr, 32'hFFFF_FFFF, rdata, slverr);
    if (slverr !== 1'b1)
      fail($sformatf("APB %s of unmapped 0x%03h: pslverr=%b", write ? "write" : "read", addr, slverr));
    if (!write && rdata !== '0)
      fail($sformatf("APB read of unmapped 0x%03h: 0x%08h, expected 0", addr, rdata));
  endtask

  // Status crosses as a repeated snapshot, so a register is polled until it settles
  // Reads back to back, with no idle cycle between transfers. edge_ns is the
  // apb_pclk edge that ends the setup phase, where prdata is loaded.
  task automatic apb_read_burst(input logic [11:0] addr, input int count, ref logic [31:0] rdata [$],
                                ref real edge_ns [$]);
    @(posedge apb_pclk);
    #1.0;
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b0;
    apb_paddr   = addr;
    for (int i = 0; i < count; i++) begin
      apb_penable = 1'b0;
      @(posedge apb_pclk);
      edge_ns.push_back($realtime);
      #1.0;
      apb_penable = 1'b1;
      #3.0;
      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
        fail($sformatf("APB read of 0x%03h: pready=%b pslverr=%b in the access phase", addr, apb_pready, apb_pslverr));
      rdata.push_back(apb_prdata);
      apb_accesses++;
      @(posedge apb_pclk);
      #1.0;
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_poll(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask,
                          input int tries, input string what);
    logic [31:0] rdata;
    for (int i = 0; i < tries; i++) begin
      apb_read(addr, rdata);
      if ((rdata & mask) === (value & mask))
        return;
    end
    fail($sformatf("%s: APB 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", what, addr, rdata, value, mask));
  endtask

  // A write whose final edge w samples apb_presetn high, with the reset
  // falling 1 ps after edge w+idle, so that edge w+idle+1 first samples it
  // low. Edge w is chosen with no core_clk edge in the picosecond after it,
  // so that with no idle cycle the core samples both changes at one edge.
  task automatic write_into_reset(input logic [11:0] addr, input logic [31:0] data, input int idle,
                                  output real write_ns);
    real period;
    real phase;
    period = core_high_ns + core_low_ns;
    for (int i = 0; i < 20; i++) begin
      @(posedge apb_pclk);
      phase = $realtime + 2.0 * PCLK_NS - core_edge_ns;
      phase = phase - period * $floor(phase / period);
      if (phase > 0.002 && phase < period - 0.002)
        break;
    end
    #1.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = addr;
    apb_pwdata  = data;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    #3.0;
    if (apb_pready !== 1'b1)
      fail($sformatf("APB write of 0x%03h before the reset: pready low in the access phase", addr));
    @(posedge apb_pclk);
    write_ns = $realtime;
    if (idle > 0) begin
      #1.0;
      apb_psel    = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite  = 1'b0;
      repeat (idle) @(posedge apb_pclk);
    end
    #0.001;
    apb_presetn = 1'b0;
    #0.999;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    repeat (5) @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b1;
  endtask

  task automatic apb_reset(input int edges);
    @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b0;
    repeat (edges) @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b1;
  endtask

  // ==========================================================================
  // TAP
  // ==========================================================================
  // Inputs change on the falling edge, where TDO is also read after the rising edge before it
  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tdo     = tap_tdo;
    tap_tms = tms;
    tap_tdi = tdi;
  endtask

  task automatic tap_idle(input int count);
    bit tdo;
    repeat (count) tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_logic_reset();
    bit tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // From Run-Test/Idle, back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] ir, output logic [3:0] captured);
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 3, ir[i], tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_dr(input int length, input logic [31:0] din, output logic [31:0] dout);
    bit tdo;
    dout = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, din[i], tdo);
      dout[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_load_ir(input logic [3:0] ir);
    logic [3:0] captured;
    tap_ir(ir, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("TAP IR capture %b, expected %b", captured, IR_CAPTURE));
  endtask

  task automatic tap_check_idcode(input string when);
    logic [31:0] dout;
    tap_dr(32, 32'h0, dout);
    if (dout !== TAP_IDCODE)
      fail($sformatf("TAP IDCODE %s: 0x%08h, expected 0x%08h", when, dout, TAP_IDCODE));
  endtask

  task automatic tap_check_bypass(input string when);
    logic [31:0] dout;
    logic [31:0] din;
    din = 32'hA5C3_0F69;
    tap_dr(32, din, dout);
    if (dout !== {din[30:0], 1'b0})
      fail($sformatf("TAP BYPASS %s: shifted out 0x%08h, expected 0x%08h", when, dout, {din[30:0], 1'b0}));
  endtask

  task automatic tap_status(output logic [31:0] status);
    tap_load_ir(IR_STATUS);
    tap_dr(32, 32'h0, status);
  endtask

  task automatic tap_start_bist();
    logic [31:0] dout;
    tap_load_ir(IR_CTRL);
    tap_dr(1, 32'h1, dout);
  endtask

  // tap_trst_n rises while TCK is low, with TMS already set for the first rising edge after it
  task automatic tap_trst_release();
    @(negedge tap_tck);
    tap_tms = 1'b0;
    tap_tdi = 1'b0;
    #3.0;
    tap_trst_n = 1'b1;
  endtask

  // A tap_trst_n pulse that starts lead_ns before a rising TCK edge, with TMS
  // high so that the controller stays in Test-Logic-Reset
  task automatic tap_trst_pulse(input real length_ns, input real lead_ns);
    @(negedge tap_tck);
    tap_tms = 1'b1;
    #(10.0 - lead_ns);
    tap_trst_n = 1'b0;
    #(length_ns);
    tap_trst_n = 1'b1;
  endtask

  // From Test-Logic-Reset with TMS=0 already applied for the first edge
  task automatic tap_dr_from_reset(input int length, output logic [31:0] dout);
    bit tdo;
    dout = '0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, 1'b0, tdo);
      dout[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // Pause states, Exit2 into Shift and Update, and Update straight into the next DR scan
  task automatic tap_pause();
    bit tdo;
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
  endtask

  task automatic tap_paths();
    logic [3:0]  captured;
    logic [31:0] first;
    logic [31:0] second;
    bit          tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 4; i++) begin
      tap_step(i == 1 || i == 3, IR_IDCODE[i], tdo);
      captured[i] = tdo;
      if (i == 1) begin
        tap_pause();
        tap_step(1'b0, 1'b0, tdo);
      end
    end
    tap_pause();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 15 || i == 31, 1'b0, tdo);
      first[i] = tdo;
      if (i == 15) begin
        tap_pause();
        tap_step(1'b0, 1'b0, tdo);
      end
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 32; i++) begin
      tap_step(i == 31, 1'b0, tdo);
      second[i] = tdo;
    end
    tap_pause();
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured !== IR_CAPTURE)
      fail($sformatf("TAP IR capture %b through Pause-IR", captured));
    if (first !== TAP_IDCODE)
      fail($sformatf("TAP IDCODE through Pause-DR: 0x%08h", first));
    if (second !== TAP_IDCODE)
      fail($sformatf("TAP IDCODE from Update-DR straight to Select-DR: 0x%08h", second));
    tap_check_idcode("after the pause paths");
  endtask

  // ==========================================================================
  // Sequence tasks
  // ==========================================================================
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic finish_run();
    if (bist_starts != bist_requests)
      fail($sformatf("%0d BIST runs seen, %0d started by the run", bist_starts, bist_requests));
    if (latency_count > 0 && test_name == "workload")
      $display("FIGURE operand_latency_cycles %0d", latency_worst);
    if (tile_count > 0 && test_name == "workload") begin
      $display("FIGURE tile_cycles %0d", tile_worst);
      $display("FIGURE peak_start_ns %0d", int'(peak_start_ns));
      $display("FIGURE peak_end_ns %0d", int'(peak_end_ns));
    end
    if (bist_figure >= 0)
      $display("FIGURE bist_cycles %0d", bist_figure);
    $display("run %s: %0d core cycles, %0d copies, %0d words and %0d scale bytes checked, %0d accumulator reads checked, %0d drain rows, %0d APB accesses, %0d BIST runs, smem_ready matched in %0d cycles",
             test_name, cycle, jobs, checked_words, checked_scales, checked_rows, drain_rows_seen, apb_accesses, bist_starts, ready_checked);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  task automatic give_up(input string text);
    fail(text);
    finish_run();
  endtask

  task automatic read_walk(input int port, input int lo, input int span, input int step, input int start, input int rate);
    rd_mode[port] = READ_WALK;
    rd_lo[port]   = lo;
    rd_span[port] = span;
    rd_step[port] = step;
    rd_pos[port]  = start;
    rd_rate[port] = rate;
  endtask

  task automatic read_random(input int port, input int lo, input int span, input int rate);
    rd_mode[port] = READ_RANDOM;
    rd_lo[port]   = lo;
    rd_span[port] = span;
    rd_rate[port] = rate;
  endtask

  task automatic reads_off();
    rd_mode[0] = READ_OFF;
    rd_mode[1] = READ_OFF;
  endtask

  // Both ports read their whole region once in address order
  task automatic sweep();
    int mode [2];
    int rate [2];
    mode = rd_mode;
    rate = rd_rate;
    read_walk(0, 0, 1024, 1, 0, 100);
    read_walk(1, 0, 1024, 1, 0, 100);
    cycles(1024 + LATENCY + 2);
    rd_mode = mode;
    rd_rate = rate;
  endtask

  task automatic acc_traffic(input int rd_rate_pct, input int wr_rate_pct, input int lo, input int span);
    acc_enable  = 1'b1;
    acc_rd_rate = rd_rate_pct;
    acc_wr_rate = wr_rate_pct;
    acc_lo      = lo;
    acc_span    = span;
  endtask

  task automatic wait_copies(input int limit, input string what);
    int start;
    start = cycle;
    while (!(desc_next == jobs && beat_job == jobs && done_queue.size() == 0)) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        give_up($sformatf("%s: copies not complete after %0d cycles (%0d of %0d descriptors taken, %0d completions outstanding, beat %0d of copy %0d)",
                          what, limit, desc_next, jobs, done_queue.size(), beat_index, beat_job));
    end
  endtask

  task automatic wait_drain(input int limit, input string what);
    int start;
    start = cycle;
    while (drain_want || drain_queue.size() > 0) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        give_up($sformatf("%s: drain not finished after %0d cycles (%0d rows outstanding)", what, limit, drain_queue.size()));
    end
  endtask

  task automatic request_drain(input int first, input int rows);
    drain_first = first;
    drain_count = rows;
    drain_want  = 1'b1;
  endtask

  task automatic quiet_traffic();
    feed_enable = 1'b0;
    reads_off();
    acc_enable  = 1'b0;
    junk_enable = 1'b0;
    cycles(LATENCY + 4);
  endtask

  task automatic core_reset_pulse(input int length);
    want_core_reset = 1'b1;
    cycles(length);
    want_core_reset = 1'b0;
    for (int i = 0; i < 40 && in_core_reset; i++)
      cycles(1);
    if (in_core_reset)
      give_up("arr_ready not high 40 cycles after core reset");
  endtask

  task automatic power_on(input bit pclk_on, input bit tck_on);
    pclk_run = pclk_on;
    tck_run  = tck_on;
    cycles(10);
    checking = 1'b1;
    fork
      if (pclk_on) begin
        repeat (2) @(posedge apb_pclk);
        apb_checking = 1'b1;
        apb_reset(6);
      end
      if (tck_on) begin
        repeat (2) @(posedge tap_tck);
        tap_trst_release();
        tap_idle(2);
      end
      cycles(20);
    join
    want_core_reset = 1'b0;
    for (int i = 0; i < 40 && in_core_reset; i++)
      cycles(1);
    if (in_core_reset)
      give_up("arr_ready not high after power-on reset");
  endtask

  task automatic wait_bist_start(input int limit, input string what);
    int start;
    int count;
    start = cycle;
    count = bist_starts;
    while (bist_starts == count && !bist_active) begin
      @(posedge core_clk);
      if (cycle - start > limit)
        give_up($sformatf("%s: arr_ready did not drop within %0d cycles of the BIST start", what, limit));
    end
  endtask

  task automatic wait_bist_end(input string what);
    int start;
    start = cycle;
    while (bist_active) begin
      @(posedge core_clk);
      if (cycle - start > BIST_LIMIT + 2000)
        give_up($sformatf("%s: BIST not finished after %0d cycles", what, cycle - start));
    end
  endtask

  task automatic check_bist_apb(input bit pass, input logic [13:0] fail_bits, input string what);
    logic [31:0] cycles_reg;
    apb_poll(REG_STATUS, {29'd0, pass, 2'b10}, 32'h7, 200, what);
    apb_expect(REG_FAIL, {18'd0, fail_bits}, 32'h3FFF);
    apb_read(REG_CYCLES, cycles_reg);
    $display("%s: BIST_CYCLES %0d, arr_ready low for %0d cycles", what, cycles_reg[15:0], bist_low);
    if (cycles_reg[15:0] == 0 || cycles_reg[15:0] >= BIST_LIMIT)
      fail($sformatf("%s: BIST_CYCLES %0d outside 1 to %0d", what, cycles_reg[15:0], BIST_LIMIT - 1));
    if (int'(cycles_reg[15:0]) != bist_low)
      fail($sformatf("%s: BIST_CYCLES %0d differs from the %0d cycles that arr_ready was low", what, cycles_reg[15:0], bist_low));
    bist_figure = cycles_reg[15:0];
  endtask

  task automatic check_bist_tap(input bit pass, input logic [13:0] fail_bits, input string what);
    logic [31:0] status;
    logic [31:0] expected;
    expected = {15'd0, fail_bits, pass, 2'b10};
    for (int i = 0; i < 20; i++) begin
      tap_status(status);
      if (status === expected)
        return;
    end
    fail($sformatf("%s: TAP BIST_STATUS 0x%08h, expected 0x%08h", what, status, expected));
  endtask

  task automatic expect_no_bist(input int count, input string what);
    if (bist_starts != count || bist_active)
      fail($sformatf("%s: %0d BIST starts seen, expected %0d", what, bist_starts, count));
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Peak workload: 4 KB copies back to back while every port is busy every cycle
  task automatic run_workload();
    power_on(1'b1, 1'b1);
    read_walk(0, 0, 1024, 1, rand_below(1024), 100);
    read_walk(1, 0, 1024, 1, rand_below(1024), 100);
    acc_traffic(100, 100, 0, 128);
    exact_ready_on("workload");
    cycles(20);
    for (int n = 0; n < 24; n++)
      add_job(n % 2, ((n / 2) * 40 + (n % 2) * 17) % 128, 32, (n / 2) % 2, n);
    while (job_offer[0] < 0)
      cycles(1);
    peak_start_ns = $realtime;
    wait_copies(6000, "workload");
    peak_end_ns = $realtime;
    ready_exact = 1'b0;
    cycles(40);
    quiet_traffic();
    if (tile_count != 24)
      fail($sformatf("%0d of 24 tile copies measured", tile_count));
    if (tile_worst > TILE_BOUND)
      fail($sformatf("worst 4 KB copy took %0d cycles, bound %0d", tile_worst, TILE_BOUND));
    if (latency_worst != LATENCY)
      fail($sformatf("operand latency %0d cycles", latency_worst));
    expect_no_bist(0, "workload");
  endtask

  // Lockstep, any start, column walk and skewed stride
  task automatic pattern_phase(input string what, input int read_cycles, input bit stop_reads);
    for (int n = 0; n < 4; n++)
      add_job(n % 2, rand_below(128), 16 + rand_below(17), rand_below(2), rand_below(16));
    cycles(read_cycles);
    if (stop_reads)
      reads_off();
    wait_copies(2000, what);
    cycles(20);
  endtask

  // Stride 4 on port A and stride 8 on port B each hold one bank in every cycle
  task automatic stride_phase();
    read_walk(0, 1, 1024, 4, rand_below(256), 100);
    read_walk(1, 6, 1024, 8, rand_below(128), 100);
    cycles(10);
    done_barred = 1'b1;
    for (int n = 0; n < 4; n++)
      add_job(n % 2, 20 * n + 5, 6 + n, n / 2, n);
    cycles(400);
    if (desc_next != jobs || beat_job == desc_next)
      fail("stride walks: copies not waiting on the banks that the walks hold");
    done_barred = 1'b0;
    reads_off();
    wait_copies(1000, "after the stride walks");
    sweep();
  endtask

  // Address order from each start offset while one 4 KB tile is copied
  task automatic offset_phase();
    int j;
    for (int o = 0; o < 16; o++) begin
      reads_off();
      cycles(LATENCY + 4);
      j = jobs;
      read_walk(o / 8, 0, 1024, 1, 8 * rand_below(128) + o % 8, 100);
      read_walk(1 - o / 8, 0, 1024, 1, rand_below(1024), 100);
      add_job(o / 8, rand_below(128), 32, o % 2, o);
      wait_copies(600, "tile under address-order reads");
      if (job_done[j] - job_offer[j] > TILE_BOUND)
        fail($sformatf("port %s reading from word %0d: 4 KB copy took %0d cycles, bound %0d",
                       (o / 8) ? "B" : "A", o % 8, job_done[j] - job_offer[j], TILE_BOUND));
    end
  endtask

  // A bank gets a copy word at most every other cycle, so a burst of
  // 2*HOLD_DEPTH-1 reads fills its hold buffer to HOLD_DEPTH only in its
  // last cycle, and copy_ready still takes every beat when it is offered.
  // One idle cycle makes the period odd, so the bursts meet the copy words
  // in both phases and fill the buffer in about every other round.
  task automatic burst_reads(input int port, input int row);
    rd_list[port].delete();
    for (int b = 0; b < 4; b++)
      for (int i = 0; i < 2 * HOLD_DEPTH - 1; i++)
        rd_list[port].push_back(row * 8 + b + 4 * (i % 2));
    rd_list[port].push_back(-1);
    rd_mode[port] = READ_LIST;
    rd_pos[port]  = 0;
  endtask

  // One bank read in every cycle while a copy to its region waits. The
  // bank's hold buffer fills and the intake must stop there, since no word
  // may be dropped, and every word reads new after the completion.
  task automatic hold_phase();
    int j;
    int port;
    int bank;
    int rows;
    int first;
    rows = 2 * HOLD_DEPTH + 2;
    for (int n = 0; n < 8; n++) begin
      port  = n / 4;
      bank  = n % 4;
      first = 14 * n;
      reads_off();
      cycles(LATENCY + 4);
      read_walk(port, 127 * 8 + bank, 8, 4, 0, 100);
      cycles(4);
      done_barred = 1'b1;
      j = jobs;
      add_job(port, first, rows, n % 2, n);
      cycles(40 * HOLD_DEPTH + 100);
      if (beat_job != j || job_beats[j] == 0)
        fail($sformatf("copy %0d: %0d of %0d beats taken while bank %0d was read in every cycle",
                       j, job_beats[j], job_send[j], 4 * port + bank));
      done_barred = 1'b0;
      reads_off();
      wait_copies(400, "copy behind a held bank");
      read_walk(port, first * 8, rows * 8, 1, 0, 100);
      cycles(rows * 8);
      reads_off();
    end
  endtask

  task automatic burst_phase();
    reads_off();
    cycles(LATENCY + 4);
    burst_reads(0, 127);
    burst_reads(1, 127);
    exact_ready_on("read bursts");
    rate_check = 1'b1;
    for (int n = 0; n < 8; n++)
      add_job(n % 2, 12 * n, 32, (n / 2) % 2, n);
    wait_copies(3000, "copies under read bursts");
    rate_check  = 1'b0;
    ready_exact = 1'b0;
    reads_off();
  endtask

  task automatic run_patterns();
    power_on(1'b1, 1'b1);
    acc_traffic(30, 30, 0, 128);

    read_walk(0, 0, 1024, 1, 0, 100);
    read_walk(1, 0, 1024, 1, 0, 100);
    pattern_phase("lockstep from word 0", 300, 1'b0);

    read_walk(0, 0, 1024, 1, 0, 100);
    read_walk(1, 0, 1024, 1, 4, 100);
    pattern_phase("A from word 0, B from word 4", 300, 1'b0);

    read_walk(0, 3, 1024, 8, 0, 100);
    read_walk(1, 0, 1024, 1, rand_below(1024), 100);
    pattern_phase("A column walk", 400, 1'b1);

    read_walk(0, 0, 1024, 1, rand_below(1024), 100);
    read_walk(1, 6, 1024, 8, 0, 100);
    pattern_phase("B column walk", 400, 1'b1);

    read_walk(0, 0, 1024, 9, rand_below(1024), 100);
    read_walk(1, 0, 1024, 1, rand_below(1024), 100);
    pattern_phase("A stride 9", 400, 1'b1);

    read_walk(0, 0, 1024, 1, rand_below(1024), 100);
    read_walk(1, 0, 1024, 9, rand_below(1024), 100);
    pattern_phase("B stride 9", 400, 1'b1);

    read_random(0, 0, 1024, 70);
    read_random(1, 0, 1024, 70);
    pattern_phase("random reads", 200, 1'b0);

    stride_phase();
    hold_phase();
    offset_phase();
    burst_phase();
    sweep();
    quiet_traffic();
  endtask

  // Completion counts, queue full and back-to-back copies
  task automatic run_counts();
    int rows_list [14] = '{32, 33, 32, 33, 1, 1, 8, 9, 4, 5, 128, 128, 16, 31};
    bit fmt_list  [14] = '{0,  0,  1,  1,  0, 1, 0, 1, 1, 0, 0,   1,   0,  1};
    int short_rates [3] = '{100, 85, 50};
    power_on(1'b1, 1'b1);
    read_random(0, 0, 1024, 60);
    read_random(1, 0, 1024, 60);

    // No descriptor, so no beat may be taken
    junk_enable = 1'b1;
    cycles(30);
    junk_enable = 1'b0;
    cycles(4);

    // Queue of four
    beat_enable = 1'b0;
    for (int n = 0; n < 6; n++)
      add_job(n % 2, 20 * n, 32, n % 2, n);
    cycles(40);
    if (desc_next != 4)
      fail($sformatf("%0d descriptors taken with no beats sent, expected 4", desc_next));
    beat_enable = 1'b1;
    wait_copies(3000, "queue of four");
    cycles(10);

    // Every length and format, back to back
    for (int n = 0; n < 14; n++)
      add_job(n % 2, (n * 37 + 120) % 128, rows_list[n], fmt_list[n], n + 3);
    wait_copies(6000, "lengths");
    cycles(10);

    // Same again with gaps between beats
    beat_rate = 60;
    for (int n = 0; n < 6; n++)
      add_job(n % 2, rand_below(128), rows_list[n], fmt_list[n], n + 7);
    wait_copies(4000, "lengths with gaps");
    beat_rate = 100;
    cycles(10);

    // Short copies back to back with the banks free, at full beat rate and
    // with gaps, some ending early or late
    reads_off();
    exact_ready_on("short copies");
    foreach (short_rates[r]) begin
      beat_rate = short_rates[r];
      for (int n = 0; n < 12; n++)
        add_job(n % 2, rand_below(128), 1 + rand_below(9), rand_below(2), n);
      add_job(0, rand_below(128), 2, 0, 1, FRAME_EARLY, 0);
      add_job(1, rand_below(128), 2, 1, 2, FRAME_EARLY, 0);
      add_job(0, rand_below(128), 3, 1, 3, FRAME_EARLY, 6);
      add_job(1, rand_below(128), 1, 0, 4, FRAME_LATE, 1);
      add_job(0, rand_below(128), 2, 1, 5, FRAME_LATE, 3);
      add_job(1, rand_below(128), 4, 0, 6);
      wait_copies(3000, "short copies");
    end
    ready_exact = 1'b0;
    beat_rate   = 100;
    cycles(10);

    junk_enable = 1'b1;
    cycles(20);
    junk_enable = 1'b0;
    sweep();
    quiet_traffic();
  endtask

  // A one-row copy while its port reads that row in every cycle. The reads
  // stop once its beats are taken, and the row is read again from the cycle
  // of its smem_done_valid, when every word and scale byte must be new.
  task automatic done_reads();
    int j;
    int port;
    int row;
    for (int n = 0; n < 16; n++) begin
      port = n % 2;
      row  = 100 + n;
      reads_off();
      cycles(LATENCY + 4);
      read_walk(port, row * 8, 8, 1, n / 2, 100);
      j = jobs;
      add_job(port, row, 1, (n / 2) % 2, n);
      while (beat_job <= j)
        cycles(1);
      cycles(n / 4);
      reads_off();
      watch_started  = -1;
      watch_port     = port;
      watch_row      = row;
      watch_done_job = j;
      wait_copies(200, "copy read from its completion");
      cycles(8);
      reads_off();
      if (watch_started != job_done[j])
        fail($sformatf("copy %0d: reads started in cycle %0d, completion in cycle %0d", j, watch_started, job_done[j]));
    end
  endtask

  // A port parked on another row, then moved to the copied row at each cycle
  // from 0 to 16 after the row's first element beat is taken
  task automatic fetch_meets_write();
    int j;
    int port;
    int row;
    for (int n = 0; n < 34; n++) begin
      port = n % 2;
      row  = 20 + n / 2;
      reads_off();
      cycles(LATENCY + 4);
      read_walk(port, (row + 64) % 128 * 8, 8, 1, 0, 100);
      cycles(2);
      reads_off();
      cycles(LATENCY + 2);
      j = jobs;
      watch_started  = -1;
      watch_port     = port;
      watch_row      = row;
      watch_beat_job = j;
      watch_beat     = 1;
      watch_delay    = n / 2;
      add_job(port, row, 1, (n / 4) % 2, n);
      wait_copies(200, "copy of the row that a port moves to");
      for (int i = 0; i < 40 && (watch_started < 0 || cycle < watch_started + 8 || cycle < job_done[j] + 8); i++)
        cycles(1);
      reads_off();
      if (watch_started != watch_trigger + watch_delay)
        fail($sformatf("copy %0d: reads of row %0d started in cycle %0d, expected %0d cycles after cycle %0d",
                       j, row, watch_started, watch_delay, watch_trigger));
    end
  endtask

  // Old or new per word and scale byte while rows are being read
  task automatic run_old_new();
    power_on(1'b1, 1'b1);

    // Address order over the copied rows
    read_walk(0, 80, 32, 1, 0, 100);
    read_walk(1, 480, 32, 1, 5, 100);
    for (int n = 0; n < 12; n++) begin
      add_job(0, 10, 4, n % 2, n);
      add_job(1, 60, 4, (n + 1) % 2, n);
      wait_copies(600, "copies over rows being read");
    end

    // Each port stays in one row, so it keeps its scale word
    read_walk(0, 160, 8, 1, 0, 100);
    read_walk(1, 560, 8, 1, 3, 100);
    for (int n = 0; n < 12; n++) begin
      add_job(0, 20, 1, n % 2, n);
      add_job(1, 70, 1, n % 2, n);
      wait_copies(600, "copies of the row a port holds");
      cycles(rand_below(8));
    end

    // Random reads over a copy's rows, copies back to back
    read_random(0, 256, 64, 100);
    read_random(1, 768, 64, 100);
    for (int n = 0; n < 8; n++)
      add_job(n % 2, (n % 2) ? 96 : 32, 8, n / 4, n);
    wait_copies(2000, "copies under random reads");
    cycles(20);
    $display("old/new before completion: words %0d old %0d new, scale bytes %0d old %0d new",
             seen_old_word, seen_new_word, seen_old_scale, seen_new_scale);
    done_reads();
    fetch_meets_write();
    sweep();
    quiet_traffic();
  endtask

  // Accumulator ordering and drain
  task automatic run_accumulators();
    power_on(1'b1, 1'b1);
    acc_fill = 128;
    while (acc_fill > 0)
      cycles(1);

    // Few rows, so reads meet writes of the same and the previous cycles
    acc_traffic(90, 90, 0, 4);
    cycles(1500);
    $display("accumulator hazards: %0d same cycle, %0d one cycle after, %0d two cycles after", hazard_same, hazard_next, hazard_second);
    if (hazard_same < 20 || hazard_next < 20 || hazard_second < 20)
      fail("accumulator ordering cases not reached");

    // Drain with writes to its rows and no reads
    acc_traffic(0, 100, 0, 16);
    request_drain(0, 16);
    wait_drain(200, "drain without reads");

    // Wrapping drain that fills the gaps between reads
    acc_traffic(50, 50, 0, 128);
    request_drain(100, 128);
    wait_drain(1000, "drain between reads");

    // Reads every cycle hold the drain back
    acc_traffic(100, 50, 0, 128);
    request_drain(40, 20);
    cycles(200);
    if (drain_queue.size() != 20)
      fail($sformatf("%0d drain rows returned while the array read every cycle", 20 - drain_queue.size()));
    acc_traffic(0, 50, 0, 128);
    wait_drain(200, "drain after reads stop");

    // One-row drain, then another at once
    acc_traffic(30, 30, 0, 128);
    request_drain(127, 1);
    while (drain_want)
      cycles(1);
    request_drain(5, 3);
    wait_drain(200, "back-to-back drains");
    request_drain(64, 64);
    wait_drain(400, "last drain");
    if (drain_last_seen != 6)
      fail($sformatf("%0d drain_last seen, expected 6", drain_last_seen));
    quiet_traffic();
  endtask

  // Framing errors and recovery
  task automatic run_framing();
    power_on(1'b1, 1'b1);
    read_random(0, 0, 1024, 50);
    read_random(1, 0, 1024, 50);
    apb_expect(REG_FRAME, 32'd0, 32'hFFFF);

    add_job(0, 0, 10, 0, 1);
    add_job(1, 0, 16, 0, 2, FRAME_EARLY, 20);
    add_job(0, 20, 8, 1, 3);
    wait_copies(1000, "early last");
    apb_poll(REG_FRAME, 32'd1, 32'hFFFF, 100, "early smem_last");
    sweep();

    add_job(1, 30, 6, 1, 4, FRAME_LATE, 5);
    add_job(0, 40, 12, 0, 5);
    wait_copies(1000, "missing last");
    apb_poll(REG_FRAME, 32'd2, 32'hFFFF, 100, "missing smem_last");
    sweep();

    add_job(0, 60, 16, 0, 6, FRAME_EARLY, 33);
    add_job(1, 90, 3, 0, 7, FRAME_LATE, 1);
    add_job(0, 100, 5, 1, 8, FRAME_EARLY, 0);
    add_job(1, 110, 20, 1, 9);
    add_job(0, 120, 9, 1, 10, FRAME_EARLY, 7);
    add_job(1, 5, 32, 0, 11);
    wait_copies(2000, "framing back to back");
    apb_poll(REG_FRAME, 32'd6, 32'hFFFF, 100, "six framing errors");
    sweep();
    core_reset_pulse(8);
    apb_poll(REG_FRAME, 32'd0, 32'hFFFF, 100, "FRAME_ERRORS after core reset");
    add_job(0, 50, 8, 0, 12);
    add_job(1, 50, 8, 1, 13, FRAME_LATE, 2);
    wait_copies(1000, "framing after core reset");
    apb_poll(REG_FRAME, 32'd1, 32'hFFFF, 100, "framing error after core reset");
    status_latency();
    frame_clears_run();
    quiet_traffic();
  endtask

  // A FRAME_ERRORS change reaches the APB only through the status handshake.
  // The count changes at least one core edge after the bad beat is taken, the
  // snapshot is taken at a later edge, and its request passes two apb_pclk
  // flops before the copy is loaded, one apb_pclk cycle before a read's data.
  // A read earlier than that must still show the old count.
  task automatic status_latency();
    logic [31:0] values [$];
    real         edges [$];
    int          count;
    int          seen;
    real         first_ns;
    real         bound_ns;
    count    = 1;
    first_ns = 1.0e9;
    bound_ns = 2.0 * (core_high_ns + core_low_ns) + 3.0 * 5.0;
    for (int n = 0; n < 40; n++) begin
      values.delete();
      edges.delete();
      add_job(n % 2, 3 * n, 1, n % 2, n, FRAME_EARLY, 0);
      apb_read_burst(REG_FRAME, 12, values, edges);
      count++;
      seen = 0;
      foreach (values[i])
        if (seen == 0 && values[i][15:0] == 16'(count)) begin
          seen = 1;
          if (edges[i] - beat_take_ns < first_ns)
            first_ns = edges[i] - beat_take_ns;
          if (edges[i] - beat_take_ns < bound_ns)
            fail($sformatf("FRAME_ERRORS %0d read %0.3f ns after the bad beat was taken, before the status handshake can deliver it",
                           count, edges[i] - beat_take_ns));
        end
      if (seen == 0)
        fail($sformatf("FRAME_ERRORS %0d not read within 12 APB reads of the bad beat", count));
      cycles(rand_below(9));
    end
    $display("FRAME_ERRORS seen by APB at the earliest %0.3f ns after the bad beat (bound %0.3f ns)", first_ns, bound_ns);
  endtask

  // ==========================================================================
  // FRAME_ERRORS clear
  // ==========================================================================
  // One-beat copies whose scale beat carries smem_last, one frame error each
  task automatic faults_sent(input int count);
    for (int n = 0; n < count; n++)
      add_job(n % 2, rand_below(128), 1, rand_below(2), n, FRAME_EARLY, 0);
    wait_copies(200 + 4 * count, "one-beat frame errors");
  endtask

  // Read once the copies and clears have had time to cross
  task automatic count_expect(input int value, input string what);
    logic [31:0] rdata;
    wait_copies(2000, what);
    repeat (STATUS_LAG + 2) @(posedge apb_pclk);
    apb_read(REG_FRAME, rdata);
    if (rdata !== 32'(value))
      fail($sformatf("%s: FRAME_ERRORS 0x%08h, expected %0d", what, rdata, value));
  endtask

  task automatic count_zero(input string what);
    real write_ns;
    count_clear(rand32(), write_ns);
    count_expect(0, what);
  endtask

  task automatic count_clear(input logic [31:0] data, output real write_ns);
    @(posedge apb_pclk);
    #1.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b1;
    apb_paddr   = REG_FRAME;
    apb_pwdata  = data;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    #3.0;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("FRAME_ERRORS write of 0x%08h: pready=%b pslverr=%b in the access phase", data, apb_pready, apb_pslverr));
    @(posedge apb_pclk);
    write_ns = $realtime;
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_accesses++;
  endtask

  // Called in the cycle after the write, for a setup phase that starts gap
  // apb_pclk cycles after its final edge
  task automatic count_read_at(input real write_ns, input int gap, output logic [31:0] rdata);
    real setup_ns;
    repeat (gap - 1) @(posedge apb_pclk);
    @(posedge apb_pclk);
    setup_ns = $realtime;
    #1.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = REG_FRAME;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    #3.0;
    rdata = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
      fail($sformatf("FRAME_ERRORS read: pready=%b pslverr=%b in the access phase", apb_pready, apb_pslverr));
    @(posedge apb_pclk);
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_accesses++;
    if (setup_ns - write_ns > gap * PCLK_NS + 0.001 || setup_ns - write_ns < gap * PCLK_NS - 0.001)
      give_up($sformatf("bench: read set up %0.3f ns after the clear, not %0d apb_pclk cycles", setup_ns - write_ns, gap));
  endtask

  // Transfers of two cycles each with no idle cycle between them
  task automatic apb_write_burst(input logic [11:0] addr, input int count, ref real write_ns [$]);
    @(posedge apb_pclk);
    #1.0;
    apb_psel   = 1'b1;
    apb_pwrite = 1'b1;
    apb_paddr  = addr;
    for (int i = 0; i < count; i++) begin
      apb_penable = 1'b0;
      apb_pwdata  = rand32();
      @(posedge apb_pclk);
      #1.0;
      apb_penable = 1'b1;
      #3.0;
      if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0)
        fail($sformatf("APB write of 0x%03h back to back: pready=%b pslverr=%b", addr, apb_pready, apb_pslverr));
      @(posedge apb_pclk);
      write_ns.push_back($realtime);
      apb_accesses++;
      #1.0;
    end
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
  endtask

  // The clear's own timing, predicted for a write that starts at the next
  // apb_pclk edge. Returns 2 ns after an edge.
  task automatic clear_ahead(output count_event_t clear);
    @(posedge apb_pclk);
    #2.0;
    clear = clear_window($realtime - 2.0 + 3.0 * PCLK_NS, 0);
  endtask

  task automatic check_revision();
    logic [31:0] value;
    apb_read(REG_ID, value);
    if (value !== 32'h0B5B_0002)
      fail($sformatf("APB ID 0x%08h, expected 0x0B5B0002 for revision 2", value));
    tap_load_ir(IR_IDCODE);
    tap_dr(32, 32'h0, value);
    if (value !== 32'h20B5_B001)
      fail($sformatf("TAP IDCODE 0x%08h (version %0d), expected 0x20B5B001 (version 2)", value, value[31:28]));
  endtask

  // The write completes without an error whatever its data, and the cleared
  // count shows in a read set up 11 apb_pclk cycles after its final edge
  task automatic clear_latency();
    logic [31:0] data [4];
    logic [31:0] rdata;
    logic [31:0] values [$];
    real         edges [$];
    real         write_ns;
    data = '{32'h0000_0000, 32'hFFFF_FFFF, 32'h0000_0001, 32'h8000_0000};
    reads_off();
    cycles(LATENCY + 4);
    count_zero("clear after the framing cases");
    for (int n = 0; n < 16; n++) begin
      faults_sent(1 + n % 3);
      count_expect(1 + n % 3, "frame errors before a clear");
      cycles(rand_below(6));
      count_clear((n < 4) ? data[n] : rand32(), write_ns);
      count_read_at(write_ns, STATUS_LAG + 1, rdata);
      if (rdata !== 32'h0)
        fail($sformatf("FRAME_ERRORS 0x%08h in a read set up 11 apb_pclk cycles after a clear", rdata));
    end

    // Reads back to back from the first cycle after the write
    for (int n = 0; n < 4; n++) begin
      faults_sent(2);
      count_expect(2, "frame errors before a clear");
      count_clear(rand32(), write_ns);
      values.delete();
      edges.delete();
      apb_read_burst(REG_FRAME, 7, values, edges);
      foreach (values[i])
        if (values[i] !== 32'd2 && values[i] !== 32'd0 || edges[i] - PCLK_NS >= write_ns + 11.0 * PCLK_NS - 0.001 && values[i] !== 32'd0)
          fail($sformatf("FRAME_ERRORS 0x%08h in a read set up %0.0f ns after a clear of the count 2", values[i],
                         edges[i] - PCLK_NS - write_ns));
    end
  endtask

  // A frame error captured at each core edge around the edge at which the
  // clear acts. The count ends at 0 when the error is counted before that
  // edge and at 1 when it is counted at or after it, so the outcomes over
  // the offsets are a run of 0 followed by a run of 1. The edge at which the
  // count takes a faulty beat is bounded only by the beat and its
  // completion, so the offset where the run of 1 starts is not checked.
  task automatic clear_meets_fault();
    count_event_t clear;
    logic [31:0]  rdata;
    real          write_ns;
    string        outcomes;
    int           switched;
    int           j;
    int           captured;
    reads_off();
    cycles(LATENCY + 4);
    outcomes = "";
    switched = NEVER;
    for (int offset = -8; offset <= 3; offset++) begin
      faults_sent(1);
      beat_from = NEVER;
      j = jobs;
      add_job(offset & 1, 64 + offset, 1, 0, offset & 15, FRAME_EARLY, 0);
      while (desc_next != jobs)
        cycles(1);
      cycles(6);
      clear_ahead(clear);
      beat_from = clear.first + offset - 3;
      count_clear(32'h0, write_ns);
      if (clear_window(write_ns, 0).first != clear.first)
        give_up("bench: clear written at another edge than planned");
      wait_copies(200, "frame error against a clear");
      beat_from = 0;
      captured  = NEVER;
      foreach (frame_faults[i])
        if (frame_faults[i].job == j)
          captured = frame_faults[i].first;
      if (captured != clear.first + offset)
        give_up($sformatf("bench: faulty beat counted from edge %0d, planned %0d", captured, clear.first + offset));
      repeat (STATUS_LAG + 2) @(posedge apb_pclk);
      apb_read(REG_FRAME, rdata);
      outcomes = {outcomes, $sformatf("%0d", rdata)};
      if (rdata === 32'd1 && switched == NEVER)
        switched = offset;
      if (rdata !== 32'd1 && rdata !== 32'd0 || rdata === 32'd0 && switched != NEVER)
        fail($sformatf("faulty beat counted from %0d edges after a clear's edge: FRAME_ERRORS 0x%08h after %s",
                       offset, rdata, outcomes));
    end
    if (switched == NEVER || switched == -8)
      fail($sformatf("frame errors around a clear read %s for offsets -8 to 3, not 0 and then 1", outcomes));
    $display("frame error counted from edges -8 to 3 of the clear's edge: FRAME_ERRORS %s", outcomes);
  endtask

  // Three writes back to back, first alone and then while a frame error
  // arrives every other core cycle. Each acts once, so the count holds only
  // the errors from the last one on.
  task automatic clear_back_to_back();
    real         writes [$];
    logic [31:0] rdata;
    int          j;
    reads_off();
    cycles(LATENCY + 4);
    count_zero("clear before clears back to back");
    faults_sent(3);
    count_expect(3, "frame errors before clears back to back");
    apb_write_burst(REG_FRAME, 3, writes);
    count_read_at(writes[2], STATUS_LAG + 1, rdata);
    if (rdata !== 32'h0)
      fail($sformatf("FRAME_ERRORS 0x%08h after three clears back to back", rdata));

    writes.delete();
    j = jobs;
    for (int n = 0; n < 48; n++)
      add_job(n % 2, rand_below(128), 1, rand_below(2), n, FRAME_EARLY, 0);
    while (beat_job < j + 12)
      cycles(1);
    apb_write_burst(REG_FRAME, 3, writes);
    wait_copies(400, "frame errors under clears back to back");
    repeat (STATUS_LAG + 2) @(posedge apb_pclk);
    apb_read(REG_FRAME, rdata);
    $display("clears back to back among 48 frame errors: FRAME_ERRORS %0d", rdata);
  endtask

  // Clears and reads at random times while copies, a third of them with an
  // early and a third with a missing smem_last, run under operand and
  // accumulator traffic
  task automatic clear_in_traffic();
    logic [31:0] rdata;
    bit          done;
    int          rows;
    int          fmt;
    int          clears;
    read_random(0, 0, 1024, 60);
    read_random(1, 0, 1024, 60);
    acc_traffic(50, 50, 0, 128);
    done   = 1'b0;
    clears = 0;
    fork
      begin
        for (int n = 0; n < 90; n++) begin
          rows = 1 + rand_below(4);
          fmt  = rand_below(2);
          case (n % 3)
            0:       add_job(n % 2, rand_below(128), rows, fmt, n, FRAME_EARLY, rand_below(beats_of(rows, fmt) - 1));
            1:       add_job(n % 2, rand_below(128), rows, fmt, n, FRAME_LATE, 1 + rand_below(3));
            default: add_job(n % 2, rand_below(128), rows, fmt, n);
          endcase
        end
        wait_copies(20000, "copies under clears");
        done = 1'b1;
      end
      begin
        while (!done) begin
          repeat (rand_below(10)) @(posedge apb_pclk);
          if (rand_below(3) == 0) begin
            apb_write(REG_FRAME, rand32());
            clears++;
          end else
            apb_read(REG_FRAME, rdata);
        end
      end
    join
    reads_off();
    acc_enable = 1'b0;
    repeat (STATUS_LAG + 2) @(posedge apb_pclk);
    apb_read(REG_FRAME, rdata);
    $display("%0d clears among 90 copies under traffic: FRAME_ERRORS %0d at the end", clears, rdata);
  endtask

  task automatic clear_apb_reset();
    logic [31:0] rdata;
    real         write_ns;
    string       outcome;
    int          lag;
    int          sent;
    reads_off();
    cycles(LATENCY + 4);
    count_zero("clear before the APB reset cases");

    // A clear followed by another transfer acts, and the reset clears nothing
    faults_sent(2);
    count_expect(2, "frame errors before an APB reset");
    count_clear(32'h5A5A_5A5A, write_ns);
    apb_expect(REG_ID, APB_ID, '1);
    apb_reset(4);
    count_expect(0, "clear written before the transfer that precedes an APB reset");

    // Reset with the clear toggle at 1 and at 0
    count_clear(32'h0, write_ns);
    faults_sent(3);
    count_expect(3, "frame errors with the clear toggle at 1");
    if (clear_parity != 1)
      give_up("bench: clear toggle not at 1 before the APB reset");
    apb_reset(4);
    count_expect(3, "APB reset with the clear toggle at 1");
    apb_reset(4);
    count_expect(3, "APB reset with the clear toggle at 0");

    // Clears with apb_presetn first sampled low at edge w+1, w+2 and w+3,
    // the toggle going to 1 and to 0. Only the first can be lost, and then
    // as a whole.
    for (int n = 0; n < 6; n++) begin
      lag = 1 + n / 2;
      if (clear_parity != n % 2)
        count_clear(32'h0, write_ns);
      faults_sent(2);
      sent = 2 + 3 * (n == 0);
      count_expect(sent, "frame errors before a clear just before an APB reset");
      write_into_reset(REG_FRAME, rand32(), lag - 1, write_ns);
      repeat (STATUS_LAG + 2) @(posedge apb_pclk);
      apb_read(REG_FRAME, rdata);
      if (lag == 1 && rdata !== 32'd0 && rdata !== 32'(sent))
        fail($sformatf("FRAME_ERRORS 0x%08h after a clear at %0.3f ns with apb_presetn first sampled low at edge w+1, expected 0 or %0d",
                       rdata, write_ns, sent));
      if (lag > 1 && rdata !== 32'd0)
        fail($sformatf("FRAME_ERRORS 0x%08h after a clear at %0.3f ns with apb_presetn first sampled low at edge w+%0d, expected 0",
                       rdata, write_ns, lag));
      outcome = (rdata === 32'd0) ? "acted" : "lost";
      $display("clear with apb_presetn first low at edge w+%0d, toggle to %0d: %s", lag, 1 - n % 2, outcome);
      if (rdata !== 32'd0)
        count_clear(32'h0, write_ns);
    end

    // A write during the reset, and one whose final edge samples it low
    faults_sent(1);
    count_expect(1, "frame error before writes in APB reset");
    @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b0;
    apb_psel    = 1'b1;
    apb_pwrite  = 1'b1;
    apb_paddr   = REG_FRAME;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    repeat (3) @(posedge apb_pclk);
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_presetn = 1'b1;
    @(posedge apb_pclk);
    #1.0;
    apb_psel    = 1'b1;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    apb_presetn = 1'b0;
    @(posedge apb_pclk);
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    repeat (4) @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b1;
    count_expect(1, "FRAME_ERRORS written in APB reset");

    // The first transfer after the reset
    apb_reset(4);
    count_clear(32'hFFFF_FFFF, write_ns);
    count_read_at(write_ns, STATUS_LAG + 1, rdata);
    if (rdata !== 32'h0)
      fail($sformatf("FRAME_ERRORS 0x%08h after a clear in the first transfer after an APB reset", rdata));
  endtask

  // Clears whose edge falls around the edge at which a core reset acts and
  // around the first edge after its release. A clear absorbed by the reset
  // has no later effect, so every frame error after the release counts.
  task automatic clear_core_reset();
    count_event_t clear;
    logic [31:0]  rdata;
    real          write_ns;
    real          done_ns;
    real          setup_ns;
    int           target;
    int           high_edge;
    int           j;
    string        edge_name;
    reads_off();
    cycles(LATENCY + 4);
    for (int offset = -6; offset <= 6; offset++) begin
      faults_sent(2);
      clear_ahead(clear);
      target = clear.first + offset;
      fork
        count_clear(rand32(), write_ns);
        begin
          wait (cycle >= target - 4);
          want_core_reset = 1'b1;
          cycles(6);
          if (reset_assert + reset_delay != target)
            give_up($sformatf("bench: core reset acts at target %0d, planned %0d", reset_assert + reset_delay, target));
          core_reset_pulse(2);
        end
      join
      faults_sent(2);
      count_expect(2, $sformatf("frame errors after a core reset acting %0d edges from a clear's target", offset));
    end

    for (int offset = -5; offset <= 5; offset++) begin
      faults_sent(1);
      want_core_reset = 1'b1;
      cycles(4);
      clear_ahead(clear);
      target = clear.first + offset;
      fork
        count_clear(rand32(), write_ns);
        begin
          wait (cycle >= target - 4);
          want_core_reset = 1'b0;
          while (in_core_reset)
            cycles(1);
          if (reset_release + 3 != target)
            give_up($sformatf("bench: core reset released at target %0d, planned %0d", reset_release + 3, target));
        end
      join
      faults_sent(2);
      count_expect(2, $sformatf("frame errors after a core reset released %0d edges from a clear's target", offset));
    end

    // A clear whose final edge w falls in each of the six core_clk cycles up
    // to edge e+1, where e is the first edge that samples core_rst_n high.
    // A one-beat copy with an early smem_last is queued during the reset, so
    // its descriptor is taken as soon as smem_desc_ready rises, and a read
    // set up 11 apb_pclk cycles after its completion must show its error.
    for (int k = 0; k < 6; k++) begin
      want_core_reset = 1'b1;
      cycles(8);
      j = jobs;
      add_job(k % 2, rand_below(128), 1, rand_below(2), k, FRAME_EARLY, 0);
      clear_ahead(clear);
      high_edge = clear.first - CLEAR_EDGE + 5 - k;
      fork
        count_clear(rand32(), write_ns);
        begin
          wait (cycle >= high_edge - 2);
          want_core_reset = 1'b0;
        end
      join
      if (clear_window(write_ns, 0).first != clear.first)
        give_up("bench: clear written at another edge than planned");
      while (in_core_reset)
        cycles(1);
      if (reset_release + 1 != high_edge)
        give_up($sformatf("bench: core_rst_n first sampled high at edge %0d, planned %0d", reset_release + 1, high_edge));
      wait_copies(200, "frame error after a clear around a core reset release");
      if (job_state[j] != JOB_DONE)
        give_up("bench: frame error after a core reset release not completed");

      // Setup phase at the first apb_pclk edge 11 cycles after the completion
      done_ns = core_edge_time(job_done[j]);
      @(posedge apb_pclk);
      while ($realtime + PCLK_NS < done_ns + (STATUS_LAG + 1) * PCLK_NS - 0.001)
        @(posedge apb_pclk);
      setup_ns = $realtime + PCLK_NS;
      apb_read(REG_FRAME, rdata);
      edge_name = (k == 4) ? "e" : $sformatf("e%s%0d", (k < 4) ? "-" : "+", (k < 4) ? 4 - k : k - 4);
      if (rdata !== 32'd1)
        fail($sformatf("FRAME_ERRORS 0x%08h, expected 1, in a read set up at %0.3f ns after a frame error completed at %0.3f ns, with a clear at %0.3f ns in the cycle up to edge %s and edge e at %0.3f ns",
                       rdata, setup_ns, done_ns, write_ns, edge_name, core_edge_time(high_edge)));
    end

    // Frame errors and a clear in the first cycles after a release
    core_reset_pulse(6);
    for (int n = 0; n < 3; n++)
      add_job(n % 2, rand_below(128), 1, n % 2, n, FRAME_EARLY, 0);
    count_clear(rand32(), write_ns);
    faults_sent(1);
    repeat (STATUS_LAG + 2) @(posedge apb_pclk);
    apb_read(REG_FRAME, rdata);
    $display("clear among the first frame errors after a core reset: FRAME_ERRORS %0d", rdata);
  endtask

  // The count saturates at 0xFFFF and clears like any other value
  task automatic clear_saturated();
    logic [31:0] rdata;
    real         write_ns;
    reads_off();
    cycles(LATENCY + 4);
    count_zero("clear before saturation");
    faults_sent(COUNT_MAX + 2);
    count_expect(COUNT_MAX, "FRAME_ERRORS after 65,537 frame errors");
    count_clear(rand32(), write_ns);
    count_read_at(write_ns, STATUS_LAG + 1, rdata);
    if (rdata !== 32'h0)
      fail($sformatf("FRAME_ERRORS 0x%08h after clearing a saturated count", rdata));
    faults_sent(1);
    count_expect(1, "frame error after clearing a saturated count");
  endtask

  task automatic frame_clears_run();
    check_revision();
    clear_latency();
    clear_meets_fault();
    clear_back_to_back();
    clear_in_traffic();
    clear_apb_reset();
    clear_core_reset();
    clear_saturated();
    $display("FRAME_ERRORS: %0d reads checked against the frame errors and clears before them", frame_reads);
  endtask

  // Send copy j up to the final beat of its descriptor and hold back the rest
  // of its transfer
  task automatic hold_tail(input int j, input string what);
    int start;
    hold_job  = j;
    hold_beat = beats_of(job_rows[j], job_fmt[j]);
    start     = cycle;
    while (!(beat_job == j && beat_index == hold_beat)) begin
      cycles(1);
      if (cycle - start > 1000)
        give_up($sformatf("%s: final beat of copy %0d not taken", what, j));
    end
  endtask

  // A transfer that runs past its descriptor ends the copy at the final beat,
  // so neither its completion nor a BIST start may wait for the tail
  task automatic run_held_tail();
    int j;
    int start;
    power_on(1'b1, 1'b1);
    read_random(0, 0, 1024, 50);
    read_random(1, 0, 1024, 50);

    // Completion while the tail is held back, with the next copy queued
    for (int n = 0; n < 4; n++) begin
      j = jobs;
      add_job(n % 2, 30 * n + 7, 1 + 5 * n, n / 2, n, FRAME_LATE, 1 + n);
      add_job((n + 1) % 2, 30 * n + 20, 4, n % 2, n + 8);
      hold_tail(j, "completion with the tail held back");
      start = cycle;
      while (job_state[j] != JOB_DONE && cycle - start < 100)
        cycles(1);
      if (job_state[j] != JOB_DONE)
        fail($sformatf("copy %0d: no completion in the 100 cycles after its final beat while the tail is held back", j));
      apb_poll(REG_FRAME, n + 1, 32'hFFFF, 100, "frame error counted at the final beat");
      if (job_state[j + 1] == JOB_DONE || job_beats[j + 1] != 0)
        fail($sformatf("copy %0d: beats taken before the tail of copy %0d", j + 1, j));
      hold_job = -1;
      wait_copies(1000, "copies after the tail");
      sweep();
    end

    // BIST started while the tail is held back
    j = jobs;
    add_job(0, 50, 3, 0, 12, FRAME_LATE, 2);
    hold_tail(j, "BIST with the tail held back");
    apb_write(REG_CTRL, 32'h1);
    bist_requests++;
    wait_bist_start(400, "BIST with the tail held back");
    start = cycle;
    while (bist_active && cycle - start < 6000)
      cycles(1);
    if (bist_active)
      fail("BIST still waits 6,000 cycles after its start for the tail of an ended copy");
    hold_job = -1;
    wait_bist_end("BIST with the tail held back");
    check_bist_apb(1'b1, '0, "BIST with the tail held back");
    wait_copies(1000, "tail after the BIST");
    apb_poll(REG_FRAME, 32'd5, 32'hFFFF, 100, "five framing errors");
    bist_figure = -1;
    quiet_traffic();
  endtask

  // Each reset alone in mid-traffic
  task automatic run_resets();
    logic [31:0] dout;
    logic [3:0]  captured;
    bit          tdo;
    int          starts;
    int          j;
    real         write_ns;

    power_on(1'b1, 1'b1);
    feed_enable = 1'b1;
    feed_rows   = 32;
    read_random(0, 0, 1024, 80);
    read_random(1, 0, 1024, 80);
    acc_traffic(80, 80, 0, 128);
    cycles(300);

    // Core reset during a copy, accumulation and a drain
    while (!(beat_job < desc_next && beat_index > 40))
      cycles(1);
    request_drain(0, 100);
    cycles(30);
    rd_rate[0] = 100;
    rd_rate[1] = 100;
    acc_traffic(100, 100, 0, 128);
    core_reset_pulse(12);
    rd_rate[0] = 80;
    rd_rate[1] = 80;
    acc_traffic(80, 80, 0, 128);
    cycles(400);

    // Core reset during accumulation only
    feed_enable = 1'b0;
    wait_copies(2000, "before the second core reset");
    acc_traffic(100, 100, 0, 8);
    cycles(50);
    core_reset_pulse(8);
    cycles(100);
    feed_enable = 1'b1;
    acc_traffic(80, 80, 0, 128);
    starts = bist_starts;

    // APB reset during an access, a start in reset, an access in the first cycle after it
    @(posedge apb_pclk);
    #1.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_paddr   = REG_ID;
    apb_presetn = 1'b0;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    repeat (2) @(posedge apb_pclk);
    #1.0;
    apb_pwrite  = 1'b1;
    apb_paddr   = REG_CTRL;
    apb_pwdata  = 32'h1;
    apb_penable = 1'b0;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    repeat (2) @(posedge apb_pclk);
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    @(posedge apb_pclk);
    #1.0;
    apb_presetn = 1'b1;
    apb_psel    = 1'b1;
    apb_paddr   = REG_ID;
    @(posedge apb_pclk);
    #1.0;
    apb_penable = 1'b1;
    #3.0;
    if (apb_pready !== 1'b1 || apb_prdata !== APB_ID || apb_pslverr !== 1'b0)
      fail($sformatf("APB read in the first cycle after reset: pready=%b prdata=0x%08h pslverr=%b",
                     apb_pready, apb_prdata, apb_pslverr));
    @(posedge apb_pclk);
    #1.0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_expect(REG_ID, APB_ID, '1);
    cycles(300);
    expect_no_bist(starts, "BIST_CTRL written in APB reset");

    // TAP reset during a shift, a start in reset, IDCODE from the first edge after it
    tap_load_ir(IR_IDCODE);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int i = 0; i < 12; i++)
      tap_step(1'b0, 1'b1, tdo);
    @(posedge tap_tck);
    #4.0;
    tap_trst_n = 1'b0;
    tap_ir(IR_CTRL, captured);
    tap_dr(1, 32'h1, dout);
    tap_trst_release();
    tap_dr_from_reset(32, dout);
    if (dout !== TAP_IDCODE)
      fail($sformatf("TAP IDCODE from the first edge after tap_trst_n: 0x%08h", dout));
    tap_check_idcode("after the reset");
    cycles(300);
    expect_no_bist(starts, "BIST_CTRL shifted in TAP reset");
    tap_status(dout);
    if (dout[2:0] !== 3'b000)
      fail($sformatf("TAP BIST_STATUS 0x%08h with no BIST run", dout));

    // Core reset during BIST
    apb_write(REG_CTRL, 32'h1);
    bist_requests++;
    wait_bist_start(400, "BIST before core reset");
    cycles(1500);
    if (!bist_active)
      fail("BIST ended too early to be reset");
    core_reset_pulse(8);
    cycles(100);
    if (bist_starts != starts + 1)
      fail($sformatf("%0d BIST starts around the core reset, expected 1", bist_starts - starts));
    apb_poll(REG_STATUS, 32'h0, 32'h7, 100, "BIST status after core reset");
    cycles(400);
    feed_enable = 1'b0;
    wait_copies(2000, "after the resets");

    // Core reset while both intake entries hold beats behind a column walk
    read_walk(0, 3, 1024, 8, 0, 100);
    rd_mode[1] = READ_OFF;
    j = jobs;
    add_job(0, 40, 8, 0, 12);
    for (int i = 0; i < 400 && !(beat_job == j && beat_index > 4 && smem_valid && smem_ready === 1'b0); i++)
      cycles(1);
    if (beat_job != j || smem_ready !== 1'b0)
      fail("intake not held up by the column walk");
    cycles(6);
    core_reset_pulse(8);
    reads_off();
    add_job(0, 40, 8, 1, 13);
    add_job(1, 40, 8, 0, 14);
    wait_copies(1000, "copies after a core reset with beats in the intake");

    // Core reset in capture mode, where scan_mode bypasses the synchronizer
    read_random(0, 0, 1024, 80);
    read_random(1, 0, 1024, 80);
    feed_enable = 1'b1;
    cycles(100);
    scan_mode = 1'b1;
    want_core_reset = 1'b1;
    cycles(8);
    scan_mode = 1'b0;
    cycles(2);
    want_core_reset = 1'b0;
    for (int i = 0; i < 40 && in_core_reset; i++)
      cycles(1);
    if (in_core_reset)
      give_up("arr_ready not high 40 cycles after the core reset in capture mode");
    cycles(200);
    feed_enable = 1'b0;
    wait_copies(2000, "after the core reset in capture mode");

    // Start written in the last APB cycle before apb_presetn falls. The
    // toggle and the reset reach the core in one cycle, so it is ignored.
    starts = bist_starts;
    write_into_reset(REG_CTRL, 32'h1, 0, write_ns);
    cycles(300);
    expect_no_bist(starts, "BIST_CTRL written just before apb_presetn fell");

    // Starts with apb_presetn first sampled low at edge w+2 and w+3, after a
    // whole cycle high. Both must run.
    for (int lag = 2; lag <= 3; lag++) begin
      starts = bist_starts;
      write_into_reset(REG_CTRL, 32'h1, lag - 1, write_ns);
      bist_requests++;
      cycles(300);
      if (bist_starts != starts + 1)
        fail($sformatf("BIST_CTRL written at %0.3f ns with apb_presetn first sampled low at edge w+%0d: %0d BIST starts, expected 1",
                       write_ns, lag, bist_starts - starts));
      wait_bist_end("BIST started just before an APB reset");
    end

    // tap_trst_n pulses of the minimum length around a TCK edge. Each clears
    // the start toggle that the BIST start before it left at 1.
    for (int n = 0; n < 3; n++) begin
      tap_start_bist();
      bist_requests++;
      wait_bist_start(400, "BIST from the TAP before a short TAP reset");
      wait_bist_end("BIST from the TAP before a short TAP reset");
      starts = bist_starts;
      tap_trst_pulse(trst_low_ns, 0.3 + 0.65 * n);
      cycles(300);
      expect_no_bist(starts, $sformatf("tap_trst_n low for %0.3f ns around a TCK edge", trst_low_ns));
      tap_idle(2);
      tap_check_idcode("after a short tap_trst_n pulse");
    end
    sweep();
    quiet_traffic();
    scan_flush();
  endtask

  // A constant shifted through every chain, first 0 and then 1. A stitched
  // chain passes each to its scan_out, complemented or not, and the RTL
  // without chains drives scan_out low, so no bit may be high after both.
  // The clocks keep their own periods, and 128 tap_tck cycles (2.56 us)
  // cover a chain holding all 59 tap_tck flops, all 72 apb_pclk flops and
  // 716 core_clk flops. The run ends here, with every flop scrambled.
  task automatic scan_flush();
    logic [15:0] after_zeros;
    logic [15:0] after_ones;
    checking     = 1'b0;
    apb_checking = 1'b0;
    @(negedge core_clk);
    tap_tms   = 1'b1;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    repeat (128) @(posedge tap_tck);
    @(negedge core_clk);
    after_zeros = scan_out;
    scan_in     = '1;
    repeat (128) @(posedge tap_tck);
    @(negedge core_clk);
    after_ones = scan_out;
    for (int i = 0; i < 16; i++) begin
      if ($isunknown({after_zeros[i], after_ones[i]}))
        fail($sformatf("scan_out[%0d] unknown after a shift of %s", i, $isunknown(after_zeros[i]) ? "zeros" : "ones"));
      else if (after_zeros[i] && after_ones[i])
        fail($sformatf("scan_out[%0d] high after shifts of zeros and of ones", i));
    end
    $display("scan_out %h after a shift of zeros, %h after a shift of ones", after_zeros, after_ones);
  endtask

  // Stopped TCK and PCLK under traffic
  task automatic run_stopped_clocks();
    logic [31:0] dout;
    logic [3:0]  captured;
    bit          tdo;

    power_on(1'b0, 1'b0);
    feed_enable = 1'b1;
    feed_rows   = 0;
    read_random(0, 0, 1024, 80);
    read_random(1, 0, 1024, 80);
    acc_traffic(70, 70, 0, 128);
    cycles(800);
    expect_no_bist(0, "both bus clocks stopped in reset");

    // Resets released while the clocks are still stopped
    apb_presetn = 1'b1;
    tap_trst_n  = 1'b1;
    cycles(600);
    expect_no_bist(0, "both bus clocks stopped out of reset");

    // APB comes up
    pclk_run = 1'b1;
    apb_checking = 1'b1;
    apb_reset(5);
    apb_expect(REG_ID, APB_ID, '1);
    apb_expect(12'h003, APB_ID, '1);
    apb_expect(REG_CTRL, 32'h0, '1);
    apb_expect(REG_STATUS, 32'h0, 32'h7);
    apb_expect(REG_FRAME, 32'h0, 32'hFFFF);
    apb_expect_error(1'b0, 12'h018);
    apb_expect_error(1'b0, 12'hFFC);
    apb_expect_error(1'b1, 12'h020);

    // PCLK stops again under traffic
    pclk_run = 1'b0;
    cycles(800);
    expect_no_bist(0, "PCLK stopped");
    pclk_run = 1'b1;
    apb_expect(REG_ID, APB_ID, '1);

    // TAP comes up: IDCODE and an IR load from the first edge after tap_trst_n
    tap_trst_n = 1'b0;
    tck_run    = 1'b1;
    repeat (3) @(posedge tap_tck);
    tap_trst_release();
    tap_dr_from_reset(32, dout);
    if (dout !== TAP_IDCODE)
      fail($sformatf("TAP IDCODE from the first edge after tap_trst_n: 0x%08h", dout));
    @(posedge tap_tck);
    #3.0;
    tap_trst_n = 1'b0;
    repeat (2) @(posedge tap_tck);
    tap_trst_release();
    tap_ir(IR_BYPASS, captured);
    if (captured !== IR_CAPTURE)
      fail($sformatf("TAP IR capture %b in the first IR scan after tap_trst_n", captured));
    tap_check_bypass("loaded from the first edge after tap_trst_n");
    tap_load_ir(4'h3);
    tap_check_bypass("for an unused code");
    tap_load_ir(IR_IDCODE);
    tap_check_idcode("loaded");
    tap_status(dout);
    if (dout !== 32'h0)
      fail($sformatf("TAP BIST_STATUS 0x%08h with no BIST run", dout));

    // TCK stops in the middle of a shift
    tap_load_ir(IR_CTRL);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    @(posedge tap_tck);
    tck_run = 1'b0;
    cycles(800);
    expect_no_bist(0, "TCK stopped in Shift-DR");
    tck_run = 1'b1;
    tap_logic_reset();
    cycles(200);
    expect_no_bist(0, "TAP reset through TMS");

    // BIST from the TAP while PCLK is stopped
    feed_enable = 1'b0;
    pclk_run    = 1'b0;
    tap_start_bist();
    bist_requests++;
    wait_bist_start(600, "TAP start with PCLK stopped");
    wait_bist_end("TAP start with PCLK stopped");
    check_bist_tap(1'b1, '0, "BIST with PCLK stopped");
    pclk_run = 1'b1;
    feed_enable = 1'b1;
    cycles(400);
    feed_enable = 1'b0;
    wait_copies(2000, "after stopped clocks");
    quiet_traffic();
  endtask

  // BIST through APB during copies and in mid-drain
  task automatic run_bist_apb();
    int starts;
    power_on(1'b1, 1'b1);
    feed_enable = 1'b1;
    feed_rows   = 32;
    feed_ahead  = 3;
    read_walk(0, 0, 1024, 1, rand_below(1024), 100);
    read_walk(1, 0, 1024, 1, rand_below(1024), 100);
    acc_traffic(80, 80, 0, 128);
    cycles(500);

    // During continuous copies, with a second start and an APB reset while it runs
    apb_write(REG_CTRL, 32'h1);
    bist_requests++;
    wait_bist_start(400, "BIST during copies");
    starts = bist_starts;
    cycles(1000);
    apb_poll(REG_STATUS, 32'h1, 32'h7, 100, "BIST busy");
    apb_write(REG_CTRL, 32'h1);
    apb_reset(5);
    wait_bist_end("BIST during copies");
    check_bist_apb(1'b1, '0, "BIST during copies");
    cycles(1500);
    expect_no_bist(starts, "start while busy");
    if (bist_ends != 1)
      fail($sformatf("%0d BIST ends, expected 1", bist_ends));

    // In mid-drain, with reads holding the drain back
    acc_traffic(100, 60, 0, 128);
    request_drain(10, 128);
    while (drain_want)
      cycles(1);
    cycles(50);
    apb_write(REG_CTRL, 32'h1);
    bist_requests++;
    wait_bist_start(400, "BIST in mid-drain");
    wait_bist_end("BIST in mid-drain");
    if (drain_queue.size() != 0)
      fail("drain not complete when the BIST released the array");
    check_bist_apb(1'b1, '0, "BIST in mid-drain");
    cycles(600);
    feed_enable = 1'b0;
    wait_copies(2000, "after BIST");
    quiet_traffic();
    bist_held_beats();
  endtask

  // BIST waiting on a copy whose beats are held back. Each cycle of delay
  // lengthens the run by exactly one cycle.
  task automatic bist_held_beats();
    int length [3];
    int figure;
    figure = bist_figure;
    for (int d = 0; d < 3; d++) begin
      beat_enable = 1'b0;
      add_job(d % 2, 30 * d, 1, d % 2, d);
      while (desc_next != jobs)
        cycles(1);
      cycles(4);
      apb_write(REG_CTRL, 32'h1);
      bist_requests++;
      wait_bist_start(400, "BIST with beats held back");
      beat_from   = bist_start + 10 + d;
      beat_enable = 1'b1;
      wait_bist_end("BIST with beats held back");
      check_bist_apb(1'b1, '0, "BIST with beats held back");
      length[d] = bist_low;
      if (length[d] != length[0] + d)
        fail($sformatf("BIST with the beats held %0d cycles longer ran %0d cycles, expected %0d", d, length[d], length[0] + d));
      cycles(20);
    end
    $display("BIST with beats held back: %0d, %0d and %0d cycles", length[0], length[1], length[2]);
    bist_figure = figure;
  endtask

  // BIST through the TAP, and one start from both sides
  task automatic run_bist_tap();
    logic [31:0] dout;
    bit tdo;
    int starts;
    power_on(1'b1, 1'b1);
    feed_enable = 1'b1;
    feed_rows   = 0;
    read_random(0, 0, 1024, 70);
    read_random(1, 0, 1024, 70);
    acc_traffic(50, 50, 0, 128);
    tap_check_idcode("after power-on");
    tap_load_ir(IR_BYPASS);
    tap_check_bypass("selected");
    tap_paths();

    tap_start_bist();
    bist_requests++;
    wait_bist_start(600, "TAP start");
    tap_status(dout);
    if (dout[2:0] !== 3'b001)
      fail($sformatf("TAP BIST_STATUS 0x%08h during BIST", dout));
    wait_bist_end("TAP start");
    check_bist_tap(1'b1, '0, "BIST from the TAP");
    check_bist_apb(1'b1, '0, "BIST from the TAP");
    cycles(400);

    // APB and TAP start together, with reads of known data in flight
    feed_enable = 1'b0;
    wait_copies(2000, "before the second BIST");
    add_job(0, 0, 32, 0, 1);
    add_job(1, 0, 32, 1, 2);
    wait_copies(1000, "before the second BIST");
    acc_fill = 128;
    while (acc_fill > 0)
      cycles(1);
    read_walk(0, 0, 256, 1, 0, 100);
    read_walk(1, 0, 256, 1, 0, 100);
    acc_traffic(100, 100, 0, 128);
    starts = bist_starts;
    tap_load_ir(IR_CTRL);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, tdo);
    fork
      begin
        tap_step(1'b1, 1'b0, tdo);
        tap_step(1'b0, 1'b0, tdo);
      end
      begin
        #8.0;
        apb_write(REG_CTRL, 32'h1);
      end
    join
    bist_requests++;
    wait_bist_start(600, "APB and TAP start");
    wait_bist_end("APB and TAP start");
    cycles(2000);
    if (bist_starts != starts + 1)
      fail($sformatf("%0d BIST runs from one APB and TAP start, expected 1", bist_starts - starts));
    read_random(0, 0, 1024, 70);
    read_random(1, 0, 1024, 70);
    feed_enable = 1'b1;
    check_bist_tap(1'b1, '0, "BIST from APB and TAP");
    check_bist_apb(1'b1, '0, "BIST from APB and TAP");
    feed_enable = 1'b0;
    wait_copies(2000, "after BIST");
    quiet_traffic();
  endtask

  // BIST with a stuck-at bit in every macro of one kind
  task automatic bist_fault(input int kind, input int row, input int bit_index, input bit value,
                            input logic [13:0] fail_bits, input string what);
    tosb_tb_pkg::fault_kind  = kind;
    tosb_tb_pkg::fault_row   = row;
    tosb_tb_pkg::fault_bit   = bit_index;
    tosb_tb_pkg::fault_value = value;
    apb_write(REG_CTRL, 32'h1);
    bist_requests++;
    wait_bist_start(400, what);
    wait_bist_end(what);
    check_bist_apb(1'b0, fail_bits, what);
    check_bist_tap(1'b0, fail_bits, what);
    tosb_tb_pkg::fault_kind  = tosb_tb_pkg::FAULT_NONE;
  endtask

  task automatic run_bist_fault();
    power_on(1'b1, 1'b1);

    // Accumulator reads of known rows in flight at the first start
    acc_fill = 128;
    while (acc_fill > 0)
      cycles(1);
    acc_traffic(100, 100, 0, 128);
    cycles(20);
    bist_fault(tosb_tb_pkg::FAULT_ELEM, 37, 77, 1'b1, FAIL_ELEM, "element bank fault");
    acc_enable = 1'b0;

    // Operand reads of known words in flight at the second start
    add_job(0, 0, 32, 0, 1);
    add_job(1, 0, 32, 1, 2);
    wait_copies(1000, "copies before the second start");
    read_walk(0, 0, 256, 1, 0, 100);
    read_walk(1, 0, 256, 1, 0, 100);
    cycles(20);
    bist_fault(tosb_tb_pkg::FAULT_ACC, 5, 33, 1'b1, FAIL_ACC, "accumulator fault");
    reads_off();

    bist_fault(tosb_tb_pkg::FAULT_SCALE, 101, 62, 1'b0, FAIL_SCALE, "scale tile fault");
    bist_figure = -1;
  endtask

  // ==========================================================================
  // Run selection and watchdog
  // ==========================================================================
  initial begin : watchdog
    #200000.0;
    give_up("watchdog: run did not finish in 200 us");
  end

  initial begin : run_selection
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    rng = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    case (test_name)
      "workload":      run_workload();
      "patterns":      run_patterns();
      "counts":        run_counts();
      "old_new":       run_old_new();
      "accumulators":  run_accumulators();
      "framing":       run_framing();
      "held_tail":     run_held_tail();
      "resets":        run_resets();
      "stopped_clocks": run_stopped_clocks();
      "bist_apb":      run_bist_apb();
      "bist_tap":      run_bist_tap();
      "bist_fault":    run_bist_fault();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase
    if (jobs != desc_next || done_queue.size() != 0)
      fail($sformatf("%0d copies never accepted, %0d completions outstanding at the end", jobs - desc_next, done_queue.size()));
    finish_run();
  end

endmodule
