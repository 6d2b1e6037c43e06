// ============================================================================
// blackbuck_md_tb.sv
// Self-checking top-level testbench of Blackbuck-MD
// ============================================================================

`timescale 1ns/1ps

module blackbuck_md_tb;

  // ==========================================================================
  // Sizes, register map and port rules
  // ==========================================================================

  localparam int MAX_MB        = 512;
  localparam int MAX_PICTURES  = 64;
  localparam int MAX_SHAPE     = MAX_MB * 120;
  localparam int MAX_DIRECT    = MAX_MB * 16;
  localparam int MAX_MV        = MAX_MB * 128;
  localparam int MAX_DEC       = MAX_MB * 8;
  localparam int MAX_ERRORS    = 200;
  localparam int SHOWN_ERRORS  = 40;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_STATUS   = 12'h004;
  localparam logic [11:0] ADDR_SET_CTRL = 12'h008;
  localparam logic [11:0] ADDR_MB_DONE  = 12'h00C;
  localparam logic [11:0] ADDR_LAMBDA   = 12'h010;
  localparam logic [11:0] ADDR_SLICE    = 12'h014;
  localparam logic [11:0] ADDR_WIDTH    = 12'h018;
  localparam logic [11:0] ADDR_COUNT    = 12'h01C;
  localparam logic [11:0] ADDR_SCALE    = 12'h040;

  localparam logic [31:0] ID_VALUE        = 32'h424D_4401;
  localparam logic [31:0] STATUS_ORDER    = 32'h0000_0001;
  localparam logic [31:0] STATUS_MV_ORDER = 32'h0000_0002;

  localparam int CLEAR_EDGE    = 4;
  localparam int LOOP_LIMIT    = 43;
  localparam int LOOP_SETUP    = 120;
  localparam int PACE_SHAPE    = 128;
  localparam int PACE_DIRECT   = 33;
  localparam int LATE_COL      = 16;
  localparam int APB_TIMEOUT   = 4000;
  localparam real APB_HOLD_NS  = 0.5;

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         pclk;
  logic         presetn;
  logic [255:0] pred_data;
  logic [7:0]   pred_tag;
  logic         pred_valid;
  wire          pred_ready;
  logic [63:0]  mv_data;
  logic         mv_valid;
  wire          mv_ready;
  wire  [63:0]  dreq_data;
  wire          dreq_valid;
  logic         dreq_ready;
  wire  [127:0] dec_data;
  wire          dec_valid;
  logic         dec_ready;
  logic [135:0] col_data;
  logic         col_valid;
  wire          col_ready;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic [512:0] ref_in;
  wire  [512:0] ref_out;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  blackbuck_md dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .pred_data   (pred_data),
    .pred_tag    (pred_tag),
    .pred_valid  (pred_valid),
    .pred_ready  (pred_ready),
    .mv_data     (mv_data),
    .mv_valid    (mv_valid),
    .mv_ready    (mv_ready),
    .dreq_data   (dreq_data),
    .dreq_valid  (dreq_valid),
    .dreq_ready  (dreq_ready),
    .dec_data    (dec_data),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .col_data    (col_data),
    .col_valid   (col_valid),
    .col_ready   (col_ready),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .ref_in      (ref_in),
    .ref_out     (ref_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run options
  // ==========================================================================

  string test_name;
  string case_name;
  string case_folder;
  int    seed;
  real   period_ns;
  real   clk_high_ns;
  real   clk_low_ns;
  real   pclk_offset_ns;
  bit    stall_mode;
  bit    order_mode;
  bit    reset_mode;
  bit    paced_mode;
  bit    late_col_mode;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  localparam int RNG_REF   = 0;
  localparam int RNG_PRED  = 1;
  localparam int RNG_STALL = 2;
  localparam int RNG_APB   = 3;
  localparam int RNG_PCLK  = 4;
  localparam int RNG_DATA  = 5;

  logic [63:0] random_state [0:5];

  function automatic logic [63:0] random64(input int stream);
    logic [63:0] x;
    x = random_state[stream];
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    random_state[stream] = x;
    return x;
  endfunction

  function automatic int random_below(input int stream, input int limit);
    return int'(random64(stream) % 64'(limit));
  endfunction

  function automatic bit chance(input int stream, input int percent);
    return random_below(stream, 100) < percent;
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int error_count;

  task automatic report_error(input string text);
    error_count++;
    if (error_count <= SHOWN_ERRORS)
      $display("ERROR %0t ps edge %0d: %s", $time, edge_count, text);
  endtask

  task automatic finish_run(input string reason);
    if (reason != "")
      $display("STOP %s", reason);
    $display("SUMMARY test %s case %s: %0d errors, %0d dreq beats, %0d dec beats, edge %0d",
             test_name, case_name, error_count, dreq_count, dec_count, edge_count);
    if (error_count == 0 && reason == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [31:0]  case_header   [0:63];
  logic [31:0]  case_pictures [0:MAX_PICTURES*20-1];
  logic [31:0]  case_mb       [0:MAX_MB*8-1];
  logic [263:0] case_shape    [0:MAX_SHAPE-1];
  logic [263:0] case_direct   [0:MAX_DIRECT-1];
  logic [63:0]  case_mv       [0:MAX_MV-1];
  logic [135:0] case_col      [0:MAX_MB-1];
  logic [63:0]  case_dreq     [0:MAX_MB*4-1];
  logic [127:0] case_dec      [0:MAX_DEC-1];
  logic [31:0]  case_status   [0:0];

  int  n_mb;
  int  n_pictures;
  int  round_trip;
  int  mv_total;
  int  col_total;
  int  dec_total;
  logic [31:0] expected_status;

  int  mb_picture       [0:MAX_MB-1];
  bit  mb_b_slice       [0:MAX_MB-1];
  int  mb_shape_beats   [0:MAX_MB-1];
  int  mb_direct_beats  [0:MAX_MB-1];
  int  mb_mv_beats      [0:MAX_MB-1];
  bit  mb_has_col       [0:MAX_MB-1];
  int  mb_dec_beats     [0:MAX_MB-1];
  int  mb_shape_base    [0:MAX_MB-1];
  int  mb_direct_base   [0:MAX_MB-1];
  int  mb_dec_base      [0:MAX_MB-1];
  int  mv_owner         [0:MAX_MV-1];
  int  mv_beat_in_mb    [0:MAX_MV-1];
  bit  mv_closes        [0:MAX_MV-1];
  int  col_owner        [0:MAX_MB-1];
  int  picture_first_mb [0:MAX_PICTURES-1];
  int  first_p_pair;

  function automatic bit file_exists(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      return 0;
    $fclose(descriptor);
    return 1;
  endfunction

  task automatic case_error(input string text);
    report_error({"case ", case_name, ": ", text});
  endtask

  task automatic load_case();
    string folder;
    string names [0:9];
    int    shape_sum;
    int    direct_sum;
    int    previous_picture;
    int    count_in_picture;
    int    vectors;

    folder = {case_folder, "/", case_name, "/"};
    names = '{"header.hex", "pictures.hex", "mb.hex", "shape.hex", "direct.hex",
              "mv.hex", "col.hex", "dreq.hex", "dec.hex", "status.hex"};
    foreach (names[i])
      if (!file_exists({folder, names[i]})) begin
        report_error({"missing case file ", folder, names[i]});
        finish_run("case cannot be read");
      end

    $readmemh({folder, "header.hex"}, case_header);
    n_mb       = int'(case_header[0]);
    n_pictures = int'(case_header[1]);
    round_trip = int'(case_header[2]);
    if (n_mb < 1 || n_mb > MAX_MB || n_pictures < 1 || n_pictures > MAX_PICTURES)
      finish_run($sformatf("case %s: %0d macroblocks, %0d pictures out of range", case_name, n_mb, n_pictures));

    $readmemh({folder, "pictures.hex"}, case_pictures);
    $readmemh({folder, "mb.hex"}, case_mb);
    $readmemh({folder, "shape.hex"}, case_shape);
    $readmemh({folder, "direct.hex"}, case_direct);
    $readmemh({folder, "mv.hex"}, case_mv);
    $readmemh({folder, "col.hex"}, case_col);
    $readmemh({folder, "dreq.hex"}, case_dreq);
    $readmemh({folder, "dec.hex"}, case_dec);
    $readmemh({folder, "status.hex"}, case_status);
    expected_status = case_status[0];

    // per-macroblock tables
    shape_sum = 0;
    direct_sum = 0;
    mv_total = 0;
    col_total = 0;
    dec_total = 0;
    previous_picture = -1;
    count_in_picture = 0;
    for (int m = 0; m < n_mb; m++) begin
      mb_picture[m]      = int'(case_mb[8*m]);
      mb_b_slice[m]      = case_mb[8*m+1][0];
      mb_shape_beats[m]  = int'(case_mb[8*m+2]);
      mb_direct_beats[m] = int'(case_mb[8*m+3]);
      mb_mv_beats[m]     = int'(case_mb[8*m+4]);
      mb_has_col[m]      = case_mb[8*m+5][0];
      mb_dec_beats[m]    = int'(case_mb[8*m+6]);
      mb_shape_base[m]   = shape_sum;
      mb_direct_base[m]  = direct_sum;
      mb_dec_base[m]     = dec_total;

      if (mb_picture[m] != previous_picture) begin
        if (mb_picture[m] != previous_picture + 1 || mb_picture[m] >= n_pictures)
          case_error($sformatf("MB %0d has picture %0d after picture %0d", m, mb_picture[m], previous_picture));
        if (previous_picture >= 0 && count_in_picture != int'(case_pictures[20*previous_picture+3]))
          case_error($sformatf("picture %0d has %0d macroblocks, COUNT %0d", previous_picture, count_in_picture,
                               case_pictures[20*previous_picture+3]));
        previous_picture = mb_picture[m];
        picture_first_mb[previous_picture] = m;
        count_in_picture = 0;
      end
      count_in_picture++;

      if (mb_b_slice[m] != case_pictures[20*mb_picture[m]+1][0])
        case_error($sformatf("MB %0d slice type differs from its picture's SLICE", m));
      if (mb_shape_beats[m] != (mb_b_slice[m] ? 120 : 64) || mb_direct_beats[m] != (mb_b_slice[m] ? 16 : 8))
        case_error($sformatf("MB %0d has %0d shape and %0d direct beats", m, mb_shape_beats[m], mb_direct_beats[m]));
      if (mb_has_col[m] != mb_b_slice[m])
        case_error($sformatf("MB %0d colocated flag %0d in a %s slice", m, mb_has_col[m], mb_b_slice[m] ? "B" : "P"));
      if (mb_mv_beats[m] < 1 || mv_total + mb_mv_beats[m] > MAX_MV)
        case_error($sformatf("MB %0d has %0d vector beats", m, mb_mv_beats[m]));
      if (mb_dec_beats[m] < 2 || mb_dec_beats[m] > 5 || dec_total + mb_dec_beats[m] > MAX_DEC)
        case_error($sformatf("MB %0d has %0d decision beats", m, mb_dec_beats[m]));
      if (error_count > 0)
        finish_run("case tables are inconsistent");

      for (int k = 0; k < mb_shape_beats[m]; k++)
        if (case_shape[shape_sum+k][263:256] != {5'(k / 8), 3'(k % 8)})
          case_error($sformatf("MB %0d shape beat %0d has tag %02h", m, k, case_shape[shape_sum+k][263:256]));
      for (int k = 0; k < mb_direct_beats[m]; k++)
        if (case_direct[direct_sum+k][263:256] != {5'(15 + k / 8), 3'(k % 8)})
          case_error($sformatf("MB %0d direct beat %0d has tag %02h", m, k, case_direct[direct_sum+k][263:256]));
      for (int k = 0; k < mb_mv_beats[m]; k++) begin
        mv_owner[mv_total+k]  = m;
        mv_beat_in_mb[mv_total+k] = k;
        mv_closes[mv_total+k] = (k == mb_mv_beats[m] - 1);
        if (case_mv[mv_total+k][38] != m[0] || case_mv[mv_total+k][39] != mv_closes[mv_total+k]
            || case_mv[mv_total+k][63:40] != 0)
          case_error($sformatf("MB %0d vector beat %0d is %016h (parity, last or reserved bits)", m, k,
                               case_mv[mv_total+k]));
      end
      for (int q = 0; q < 4; q++)
        if (case_dreq[4*m+q][63:62] != 2'(q))
          case_error($sformatf("MB %0d request beat %0d names quadrant %0d", m, q, case_dreq[4*m+q][63:62]));
      vectors = int'(case_dec[dec_total][47:40]);
      if (mb_dec_beats[m] != 1 + (vectors + 3) / 4 || case_dec[dec_total][87:72] != 16'(m - picture_first_mb[mb_picture[m]])
          || case_dec[dec_total][88] != mb_b_slice[m])
        case_error($sformatf("MB %0d decision header %032h does not match its beats or place", m, case_dec[dec_total]));

      if (mb_has_col[m]) begin
        col_owner[col_total] = m;
        col_total++;
      end
      shape_sum  += mb_shape_beats[m];
      direct_sum += mb_direct_beats[m];
      mv_total   += mb_mv_beats[m];
      dec_total  += mb_dec_beats[m];
      if (shape_sum > MAX_SHAPE || direct_sum > MAX_DIRECT)
        finish_run("case larger than the bench's arrays");
    end
    first_p_pair = -1;
    for (int m = n_mb - 1; m >= 1; m--)
      if (!mb_b_slice[m - 1] && !mb_b_slice[m])
        first_p_pair = m;
    if (previous_picture != n_pictures - 1 || count_in_picture != int'(case_pictures[20*previous_picture+3]))
      case_error($sformatf("last picture %0d has %0d macroblocks", previous_picture, count_in_picture));
    if (error_count > 0)
      finish_run("case does not follow the interface");

    $display("CASE %s: %0d macroblocks, %0d pictures, round trip %0d, status %08h", case_name, n_mb, n_pictures,
             round_trip, expected_status);
  endtask

  // ==========================================================================
  // Field descriptions for messages
  // ==========================================================================

  function automatic string describe_motion(input logic [13:0] x, input logic [11:0] y, input logic [3:0] reference);
    return $sformatf("(%0d,%0d) ref %0d", $signed(x), $signed(y), reference);
  endfunction

  function automatic string describe_dreq(input logic [63:0] beat);
    return $sformatf("q%0d L0 %s used %0d, L1 %s used %0d", beat[63:62],
                     describe_motion(beat[13:0], beat[25:14], beat[29:26]), beat[60],
                     describe_motion(beat[43:30], beat[55:44], beat[59:56]), beat[61]);
  endfunction

  function automatic string describe_header(input logic [127:0] beat);
    string text;
    text = $sformatf("type %0d, quadrants", beat[3:0]);
    for (int q = 0; q < 4; q++)
      text = {text, $sformatf(" sub %0d pred %0d", beat[8+8*q+:3], beat[11+8*q+:2])};
    return {text, $sformatf(", %0d vectors, cost %0d, index %0d, B %0d, set %0d", beat[47:40], beat[71:48],
                            beat[87:72], beat[88], beat[89])};
  endfunction

  function automatic string describe_vectors(input logic [127:0] beat);
    string text;
    text = "vectors";
    for (int e = 0; e < 4; e++)
      text = {text, $sformatf(" [L%0d %s]", beat[32*e+30], describe_motion(beat[32*e+:14], beat[32*e+14+:12],
                                                                              beat[32*e+26+:4]))};
    return text;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int  edge_count;
  bit  reset_low_at_edge;

  task automatic run_clk();
    forever begin
      #(clk_low_ns) clk = 1'b1;
      #(clk_high_ns) clk = 1'b0;
    end
  endtask

  // Each pclk period moves by up to 40 ps, so the phase to clk wanders within a run.
  task automatic run_pclk();
    real jitter_ns;
    #(pclk_offset_ns);
    forever begin
      jitter_ns = real'(random_below(RNG_PCLK, 41) - 20) / 1000.0;
      #(5.0 + jitter_ns) pclk = 1'b1;
      #(5.0 - jitter_ns) pclk = 1'b0;
    end
  endtask

  // rst_n is sampled at each edge only to count edges as interface 9.1 does.
  /* verilator lint_off SYNCASYNCNET */
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    reset_low_at_edge <= !rst_n;
  end
  /* verilator lint_on SYNCASYNCNET */

  // ==========================================================================
  // Clock-domain state
  // ==========================================================================

  localparam int OFFER_NONE   = 0;
  localparam int OFFER_STREAM = 1;
  localparam int OFFER_DIRECT = 2;
  localparam int OFFER_FIRST  = 3;
  localparam int OFFER_INJECT = 4;

  bit  streams_on;
  bit  start_request;
  bit  restart_on_reset;
  int  restart_count;
  int  armed_count;
  int  last_progress;

  // prediction port
  int  shape_mb;
  int  shape_beat;
  int  direct_mb;
  int  direct_beat;
  int  pred_offer;
  int  late_pass_mb;
  int  late_pass_until;
  int  tail_mb;
  int  tail_until;
  int  late_orig_mb;
  int  late_orig_delay;
  bit  first_beat_pending;
  bit  first_beat_taken;
  int  first_beat_edge;

  // vector and colocated ports
  int  mv_index;
  int  mv_offer;
  int  col_index;
  bit  col_lazy;

  // request and decision ports
  int  dreq_count;
  int  dreq_started;
  int  dec_count;
  int  dec_mb;
  int  dec_beat;
  bit  hold_dreq_ready;
  bit  hold_dec_ready;
  int  dreq_block_until;
  int  stall_left [0:4];

  // edges of each macroblock's transfers, -1 before they happen
  int  t_first_orig  [0:MAX_MB-1];
  int  t_last_shape  [0:MAX_MB-1];
  int  t_last_mv     [0:MAX_MB-1];
  int  t_col         [0:MAX_MB-1];
  int  t_first_dreq  [0:MAX_MB-1];
  int  t_costed_direct [0:MAX_MB-1];
  int  t_dreq_valid  [0:MAX_MB-1];
  int  t_dec_header  [0:MAX_MB-1];

  // transfers due at the coming edge
  bit            pred_fire;
  bit            mv_fire;
  bit            col_fire;
  bit            dreq_fire;
  bit            dec_fire;
  bit  [4:0]     offered;
  logic [63:0]   dreq_captured;
  logic [127:0]  dec_captured;

  // decision loop at the ports
  bit  loop_pending;
  int  loop_mb;
  int  loop_start;
  bit  loop_applies;
  bit  loop_ready_high;
  int  loop_checked;
  int  loop_worst;

  // reference bus
  logic [512:0] ref_history [0:1];
  int           ref_driven;

  // core reset edges
  bit  reset_tracking;
  int  reset_assert_edge;
  int  reset_release_edge;
  int  reset_rise_edge [0:4];
  int  reset_seen;
  int  reset_transfers;
  bit  reset_held [0:1];
  int  core_epoch;

  // order violations
  localparam int INJECT_KINDS = 9;
  string inject_name [0:INJECT_KINDS-1];
  bit    inject_done [0:INJECT_KINDS-1];
  int    inject_edge [0:INJECT_KINDS-1];
  int    inject_mb   [0:INJECT_KINDS-1];
  bit    inject_busy     [0:1];
  int    inject_kind     [0:1];
  bit    inject_accepted [0:1];

  // ==========================================================================
  // Stream restart
  // ==========================================================================

  task automatic restart_streams(input bit offer_first_beat);
    shape_mb = 0;
    shape_beat = 0;
    direct_mb = 0;
    direct_beat = 0;
    mv_index = 0;
    col_index = 0;
    dreq_count = 0;
    dreq_started = 0;
    dec_count = 0;
    dec_mb = 0;
    dec_beat = 0;
    armed_count = 0;
    for (int m = 0; m < MAX_MB; m++) begin
      t_first_orig[m]  = -1;
      t_last_shape[m]  = -1;
      t_last_mv[m]     = -1;
      t_col[m]         = -1;
      t_first_dreq[m]  = -1;
      t_costed_direct[m] = -1;
      t_dreq_valid[m]  = -1;
      t_dec_header[m]  = -1;
    end
    loop_pending = 0;
    pred_valid = 1'b0;
    pred_offer = OFFER_NONE;
    late_pass_mb = -1;
    late_pass_until = -1;
    tail_mb = -1;
    tail_until = -1;
    late_orig_mb = -1;
    late_orig_delay = -1;
    mv_valid = 1'b0;
    mv_offer = OFFER_NONE;
    col_valid = 1'b0;
    hold_dreq_ready = 0;
    hold_dec_ready = 0;
    dreq_block_until = -1;
    col_lazy = reset_mode;
    first_beat_pending = offer_first_beat;
    first_beat_taken = 0;
    first_beat_edge = -1;
    inject_busy = '{0, 0};
    last_progress = edge_count;
  endtask

  // ==========================================================================
  // Transfers at the edge just passed
  // ==========================================================================

  task automatic open_loop_check(input int m);
    bit in_time;
    if (m + 1 >= n_mb)
      return;
    loop_pending = 1;
    loop_mb = m + 1;
    loop_start = edge_count;
    loop_ready_high = 1;
    in_time = 1;
    if (t_last_shape[m] < 0 || t_last_shape[m] > edge_count - LOOP_SETUP)
      in_time = 0;
    if (t_last_mv[m] < 0 || t_last_mv[m] > edge_count - LOOP_SETUP)
      in_time = 0;
    if (t_first_orig[m+1] < 0 || t_first_orig[m+1] > edge_count - LOOP_SETUP)
      in_time = 0;
    if (mb_has_col[m+1] && (t_col[m+1] < 0 || t_col[m+1] > edge_count - LOOP_SETUP))
      in_time = 0;
    loop_applies = in_time;
  endtask

  task automatic close_loop_check(input int span);
    if (loop_applies && loop_ready_high) begin
      loop_checked++;
      if (span > loop_worst)
        loop_worst = span;
      if (span > LOOP_LIMIT)
        report_error($sformatf("decision loop: first request beat of MB %0d valid %0d cycles after the last direct beat of MB %0d, limit %0d (interface 5)",
                               loop_mb, span, loop_mb - 1, LOOP_LIMIT));
    end
    loop_pending = 0;
  endtask

  task automatic take_pred();
    case (pred_offer)
      OFFER_STREAM: begin
        if (shape_beat == 0)
          t_first_orig[shape_mb] = edge_count;
        shape_beat++;
        if (shape_beat == mb_shape_beats[shape_mb]) begin
          t_last_shape[shape_mb] = edge_count;
          shape_mb++;
          shape_beat = 0;
        end
      end
      OFFER_DIRECT: begin
        if (direct_beat == ((mb_b_slice[direct_mb] && case_dreq[4*direct_mb][61]) ? 15 : 7))
          t_costed_direct[direct_mb] = edge_count;
        direct_beat++;
        if (direct_beat == mb_direct_beats[direct_mb]) begin
          open_loop_check(direct_mb);
          direct_mb++;
          direct_beat = 0;
        end
      end
      OFFER_FIRST: begin
        first_beat_pending = 0;
        first_beat_taken = 1;
        first_beat_edge = edge_count;
      end
      OFFER_INJECT: begin
        inject_accepted[0] = 1;
        inject_edge[inject_kind[0]] = edge_count;
        if (inject_kind[0] == 2)
          dreq_block_until = edge_count + 12;
      end
      default: report_error("pred_ transfer with no beat offered");
    endcase
    pred_valid = 1'b0;
    pred_offer = OFFER_NONE;
    last_progress = edge_count;
  endtask

  task automatic take_mv();
    if (mv_offer == OFFER_STREAM) begin
      if (mv_closes[mv_index])
        t_last_mv[mv_owner[mv_index]] = edge_count;
      mv_index++;
    end else if (mv_offer == OFFER_INJECT) begin
      inject_accepted[1] = 1;
      inject_edge[inject_kind[1]] = edge_count;
    end
    mv_valid = 1'b0;
    mv_offer = OFFER_NONE;
  endtask

  task automatic take_col();
    t_col[col_owner[col_index]] = edge_count;
    col_index++;
    col_valid = 1'b0;
  endtask

  task automatic take_dreq();
    int m;
    int q;
    if (dreq_count >= 4 * n_mb) begin
      report_error($sformatf("dreq_: beat %016h after the last macroblock's request (%s)", dreq_captured,
                             describe_dreq(dreq_captured)));
      dreq_count++;
      return;
    end
    m = dreq_count / 4;
    q = dreq_count % 4;
    if (dreq_captured !== case_dreq[dreq_count])
      report_error($sformatf("dreq_: MB %0d beat %0d: expected %016h (%s), got %016h (%s)", m, q,
                             case_dreq[dreq_count], describe_dreq(case_dreq[dreq_count]), dreq_captured,
                             describe_dreq(dreq_captured)));
    if (q == 0) begin
      t_first_dreq[m] = edge_count;
      dreq_started = m + 1;
    end
    dreq_count++;
    last_progress = edge_count;
  endtask

  task automatic take_dec();
    logic [127:0] expected;
    if (dec_mb >= n_mb) begin
      report_error($sformatf("dec_: beat %032h after the last macroblock's decision", dec_captured));
      dec_count++;
      return;
    end
    expected = case_dec[mb_dec_base[dec_mb] + dec_beat];
    if (dec_captured !== expected) begin
      if (dec_beat == 0)
        report_error($sformatf("dec_: MB %0d header: expected %032h (%s), got %032h (%s)", dec_mb, expected,
                               describe_header(expected), dec_captured, describe_header(dec_captured)));
      else
        report_error($sformatf("dec_: MB %0d beat %0d: expected %032h (%s), got %032h (%s)", dec_mb, dec_beat,
                               expected, describe_vectors(expected), dec_captured, describe_vectors(dec_captured)));
    end
    if (dec_beat == 0)
      t_dec_header[dec_mb] = edge_count;
    dec_beat++;
    if (dec_beat == mb_dec_beats[dec_mb]) begin
      dec_mb++;
      dec_beat = 0;
    end
    dec_count++;
    last_progress = edge_count;
  endtask

  task automatic take_transfers();
    if (pred_fire)
      take_pred();
    if (mv_fire)
      take_mv();
    if (col_fire)
      take_col();
    if (dreq_fire)
      take_dreq();
    if (dec_fire)
      take_dec();
  endtask

  // ==========================================================================
  // Reference bus
  // ==========================================================================

  task automatic check_and_drive_ref();
    logic [512:0] next_value;
    logic [512:0] difference;
    logic [63:0]  top_word;
    int           first_bit;
    int           bits;

    if (ref_driven >= 2 && ref_out !== ref_history[1]) begin
      difference = ref_out ^ ref_history[1];
      first_bit = -1;
      bits = 0;
      for (int i = 512; i >= 0; i--)
        if (difference[i] !== 1'b0) begin
          first_bit = i;
          bits++;
        end
      report_error($sformatf("ref_out differs from ref_in of two cycles earlier in %0d bits, lowest bit %0d", bits,
                             first_bit));
    end

    for (int w = 0; w < 8; w++)
      next_value[64*w+:64] = random64(RNG_REF);
    top_word = random64(RNG_REF);
    next_value[512] = top_word[63];
    ref_history[1] = ref_history[0];
    ref_history[0] = next_value;
    ref_in = next_value;
    ref_driven++;
  endtask

  // ==========================================================================
  // Core reset at the ports
  // ==========================================================================

  // Edges count from the first edge at which rst_n is low, and again from the
  // first edge at which it is high. Handshake outputs are cleared by edge 4 and
  // stay low through edge 4 of the release.
  task automatic watch_reset();
    int  since_assert;
    int  since_release;
    bit  must_be_low;
    bit  outputs [0:4];
    string names [0:4];

    names = '{"pred_ready", "mv_ready", "col_ready", "dreq_valid", "dec_valid"};
    outputs = '{pred_ready, mv_ready, col_ready, dreq_valid, dec_valid};

    if (reset_low_at_edge && !reset_tracking) begin
      reset_tracking = 1;
      reset_assert_edge = edge_count;
      reset_release_edge = -1;
      for (int i = 0; i < 5; i++)
        reset_rise_edge[i] = -1;
      reset_transfers = 0;
      reset_held[0] = streams_on && offered[3] && !dreq_fire;
      reset_held[1] = streams_on && offered[4] && !dec_fire;
      if (streams_on)
        $display("RESET core reset at edge %0d: valid at that edge pred %0d mv %0d col %0d dreq %0d dec %0d",
                 edge_count, offered[0], offered[1], offered[2], offered[3], offered[4]);
    end
    if (!reset_tracking)
      return;

    if (reset_low_at_edge)
      reset_release_edge = -1;
    else if (reset_release_edge < 0)
      reset_release_edge = edge_count;

    since_assert = edge_count - reset_assert_edge + 1;
    since_release = (reset_release_edge < 0) ? 0 : edge_count - reset_release_edge + 1;
    must_be_low = since_assert >= CLEAR_EDGE && (reset_release_edge < 0 || since_release <= CLEAR_EDGE);
    if (since_assert <= CLEAR_EDGE)
      reset_transfers += int'(pred_fire) + int'(mv_fire) + int'(col_fire) + int'(dreq_fire) + int'(dec_fire);

    // A valid held against a low ready must last until the clearing edge.
    if (since_assert >= 2 && since_assert < CLEAR_EDGE) begin
      if (dreq_fire)
        reset_held[0] = 0;
      if (dec_fire)
        reset_held[1] = 0;
    end
    for (int i = 0; i < 2; i++)
      if (reset_held[i] && since_assert < CLEAR_EDGE && outputs[3 + i] !== 1'b1) begin
        report_error($sformatf("core reset: %s, held high against a low ready, fell after edge %0d of the reset; interface 9.1 clears it at edge %0d",
                               names[3 + i], since_assert, CLEAR_EDGE));
        reset_held[i] = 0;
      end
    if (since_assert == CLEAR_EDGE && streams_on)
      $display("RESET %0d transfers at edges 1 to %0d of the reset", reset_transfers, CLEAR_EDGE);

    for (int i = 0; i < 5; i++) begin
      if (must_be_low && outputs[i] !== 1'b0)
        report_error($sformatf("core reset: %s is %b after edge %0d of the reset (release edge %0d), interface 9.1",
                               names[i], outputs[i], since_assert, since_release));
      if (since_release > CLEAR_EDGE && outputs[i] === 1'b1 && reset_rise_edge[i] < 0)
        reset_rise_edge[i] = since_release;
    end

    if (since_assert == CLEAR_EDGE && streams_on && restart_on_reset) begin
      restart_streams(1);
      restart_count++;
    end

    if (since_release == 60) begin
      reset_tracking = 0;
      reset_seen++;
      if (reset_seen > 1)
        $display("RESET released at edge %0d after %0d low edges: ready rose at release edge pred %0d mv %0d col %0d",
                 reset_release_edge, reset_release_edge - reset_assert_edge, reset_rise_edge[0], reset_rise_edge[1],
                 reset_rise_edge[2]);
    end
  endtask

  task automatic check_known_outputs();
    if (reset_seen == 0)
      return;
    if ($isunknown({pred_ready, mv_ready, col_ready, dreq_valid, dec_valid, apb_pready, apb_pslverr}))
      report_error("control output unknown after reset");
  endtask

  // ==========================================================================
  // Stalls
  // ==========================================================================

  // Ports: 0 pred_, 1 mv_, 2 col_, 3 dreq_, 4 dec_. Most gaps are short, a few long.
  function automatic bit stall(input int port);
    if (stall_left[port] > 0) begin
      stall_left[port]--;
      return 1;
    end
    if (chance(RNG_STALL, 25)) begin
      if (chance(RNG_STALL, 4))
        stall_left[port] = random_below(RNG_STALL, 60);
      else
        stall_left[port] = random_below(RNG_STALL, 4);
      return 1;
    end
    return 0;
  endfunction

  task automatic idle_pred();
    pred_valid = 1'b0;
    pred_offer = OFFER_NONE;
    if (stall_mode || order_mode) begin
      for (int w = 0; w < 4; w++)
        pred_data[64*w+:64] = random64(RNG_DATA);
      pred_tag = 8'(random64(RNG_DATA));
    end
  endtask

  // ==========================================================================
  // Order violations
  // ==========================================================================

  function automatic bit shape_may_start(input int m);
    if (m >= 2 && direct_mb <= m - 2)
      return 0;
    return armed_count > mb_picture[m];
  endfunction

  function automatic int inject_threshold(input int wanted);
    return (wanted < n_mb - 2) ? wanted : n_mb - 2;
  endfunction

  task automatic offer_injected_pred(input int kind, input int m, input logic [7:0] tag, input logic [255:0] data);
    inject_busy[0] = 1;
    inject_kind[0] = kind;
    inject_accepted[0] = 0;
    inject_done[kind] = 1;
    inject_mb[kind] = m;
    pred_tag = tag;
    pred_data = data;
    pred_valid = 1'b1;
    pred_offer = OFFER_INJECT;
    $display("ORDER offering %s at MB %0d (tag %02h)", inject_name[kind], m, tag);
  endtask

  function automatic logic [255:0] random_beat();
    logic [255:0] value;
    for (int w = 0; w < 4; w++)
      value[64*w+:64] = random64(RNG_DATA);
    return value;
  endfunction

  task automatic try_inject_pred(output bit injected);
    logic [7:0] tag;
    int         next_shape;
    int         next_direct;
    bit         direct_ready;

    injected = 1;
    if (inject_busy[0]) begin
      injected = 0;
      return;
    end
    next_shape = mb_shape_base[shape_mb] + shape_beat;
    next_direct = mb_direct_base[direct_mb] + direct_beat;

    // list-1 pass in a P slice, where a B slice would carry it
    if (!inject_done[5] && shape_mb >= 1 && shape_mb < n_mb && shape_beat == 0 && !mb_b_slice[shape_mb - 1]
        && !mb_b_slice[shape_mb]) begin
      offer_injected_pred(5, shape_mb, {5'd8, 3'd0}, random_beat());
      return;
    end

    // the others keep away from the P slices until that one has had its place
    if (!inject_done[5] && first_p_pair >= 0 && shape_mb >= first_p_pair - 2) begin
      injected = 0;
      return;
    end
    direct_ready = direct_mb < n_mb && direct_mb < dreq_started
                   && edge_count + 1 >= t_first_dreq[direct_mb] + round_trip;

    // wrong beat index within a shape pass
    if (!inject_done[0] && shape_mb >= inject_threshold(1) && shape_mb < n_mb && shape_beat == 20) begin
      tag = case_shape[next_shape][263:256];
      offer_injected_pred(0, shape_mb, {tag[7:3], tag[2:0] + 3'd1}, random_beat());
      return;
    end

    // reserved pass code
    if (!inject_done[1] && shape_mb >= inject_threshold(2) && shape_mb < n_mb && shape_beat == 45) begin
      offer_injected_pred(1, shape_mb, {5'(17 + random_below(RNG_DATA, 15)), 3'(random_below(RNG_DATA, 8))}, random_beat());
      return;
    end

    // direct beat with no request outstanding, the next request held off meanwhile
    if (!inject_done[2] && shape_mb >= inject_threshold(3) && direct_mb >= 1 && direct_mb == dreq_started
        && direct_beat == 0 && dreq_valid === 1'b0 && dreq_count % 4 == 0) begin
      dreq_block_until = edge_count + 1000000;
      offer_injected_pred(2, direct_mb, {5'd15, 3'd0}, random_beat());
      return;
    end

    // first beat of S(n+2) while D(n) is incomplete
    if (!inject_done[3] && shape_mb >= inject_threshold(4) && shape_mb >= 2 && shape_mb < n_mb && shape_beat == 0
        && direct_mb <= shape_mb - 2 && armed_count > mb_picture[shape_mb]) begin
      offer_injected_pred(3, shape_mb, case_shape[next_shape][263:256], case_shape[next_shape][255:0]);
      return;
    end

    // wrong beat index within the direct stream
    if (!inject_done[4] && direct_mb >= inject_threshold(5) && direct_ready && direct_beat == 3) begin
      tag = case_direct[next_direct][263:256];
      offer_injected_pred(4, direct_mb, {tag[7:3], 3'd6}, random_beat());
      return;
    end

    injected = 0;
  endtask

  task automatic try_inject_mv(output bit injected);
    int          m;
    int          beat;
    int          kind;
    logic [63:0] value;

    injected = 0;
    if (inject_busy[1] || mv_index >= mv_total)
      return;
    m = mv_owner[mv_index];
    beat = mv_beat_in_mb[mv_index];
    value = case_mv[mv_index];
    if (!inject_done[6] && m >= inject_threshold(2) && beat == 5) begin
      kind = 6;
      value[38] = ~value[38];
      value[39] = 1'b0;
    end else if (!inject_done[7] && m >= inject_threshold(6) && beat == 9) begin
      kind = 7;
      value[38] = ~value[38];
      value[39] = 1'b1;
    end else if (!inject_done[8] && m >= inject_threshold(8) && beat == 13) begin
      kind = 8;
      value[40 + random_below(RNG_DATA, 24)] = 1'b1;
    end else
      return;

    injected = 1;
    inject_busy[1] = 1;
    inject_kind[1] = kind;
    inject_accepted[1] = 0;
    inject_done[kind] = 1;
    inject_mb[kind] = m;
    mv_data = value;
    mv_valid = 1'b1;
    mv_offer = OFFER_INJECT;
    $display("ORDER offering %s at MB %0d (%016h)", inject_name[kind], m, value);
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================

  task automatic drive_pred();
    bit injected;
    bit can_direct;
    bit can_shape;
    bit pick_direct;
    int index;

    if (pred_valid)
      return;
    if (!streams_on) begin
      idle_pred();
      return;
    end
    if (first_beat_pending) begin
      pred_tag = {5'd15, 3'd0};
      pred_data = random_beat();
      pred_valid = 1'b1;
      pred_offer = OFFER_FIRST;
      return;
    end
    if (order_mode) begin
      try_inject_pred(injected);
      if (injected)
        return;
    end
    if (stall_mode && stall(0)) begin
      idle_pred();
      return;
    end

    can_direct = direct_mb < n_mb && direct_mb < dreq_started
                 && edge_count + 1 >= t_first_dreq[direct_mb] + round_trip;

    // Under stalls the list-1 pass that a one-list request leaves unused is
    // often held back, so that the next request can leave before D(n) ends.
    if (stall_mode && can_direct && direct_beat == 8 && late_pass_mb != direct_mb) begin
      late_pass_mb = direct_mb;
      late_pass_until = -1;
      if (case_dreq[4*direct_mb][61] == 1'b0 && chance(RNG_PRED, 60))
        late_pass_until = edge_count + 40 + random_below(RNG_PRED, 40);
    end
    if (stall_mode && direct_beat == 8 && late_pass_mb == direct_mb && edge_count + 1 < late_pass_until)
      can_direct = 0;

    can_shape = shape_mb < n_mb && (shape_beat > 0 || shape_may_start(shape_mb));

    // Under stalls the first beat of S(n+1) sometimes waits until about the
    // write-back of n, which follows its last shape beat by about 125 cycles
    // or its last costed direct beat by about 36, so that the above-row fetch
    // of n+1 meets the write of n.
    if (stall_mode && can_shape && shape_beat == 0 && shape_mb >= 1 && late_orig_mb != shape_mb) begin
      late_orig_mb = shape_mb;
      late_orig_delay = chance(RNG_PRED, 40) ? random_below(RNG_PRED, 5) - 2 : -1000;
    end
    if (stall_mode && shape_beat == 0 && shape_mb >= 1 && late_orig_mb == shape_mb && late_orig_delay > -1000
        && (t_costed_direct[shape_mb - 1] < 0
            || edge_count + 1 < t_last_shape[shape_mb - 1] + 122 + late_orig_delay
            || edge_count + 1 < t_costed_direct[shape_mb - 1] + 33 + late_orig_delay))
      can_shape = 0;

    // Paced runs offer the first beat of S(n+1) no earlier than PACE_SHAPE
    // edges after the last shape beat of n and PACE_DIRECT edges after its
    // last costed direct beat, moved by one edge either way from one
    // macroblock to the next. The above-row fetch of n+1 then meets the
    // write-back of n in every third macroblock and misses it by one edge in
    // the others.
    if (paced_mode && can_shape && shape_beat == 0 && shape_mb >= 1
        && (t_costed_direct[shape_mb - 1] < 0
            || edge_count + 1 < t_last_shape[shape_mb - 1] + PACE_SHAPE + shape_mb % 3 - 1
            || edge_count + 1 < t_costed_direct[shape_mb - 1] + PACE_DIRECT + shape_mb % 3 - 1))
      can_shape = 0;

    // Under stalls the last pass of S(n) is sometimes held until D(n) has
    // begun, so that the two streams of one bank meet.
    if (stall_mode && can_shape && shape_beat == mb_shape_beats[shape_mb] - 8 && tail_mb != shape_mb) begin
      tail_mb = shape_mb;
      tail_until = -1;
      if (chance(RNG_PRED, 30))
        tail_until = edge_count + round_trip + 100;
    end
    if (stall_mode && tail_mb == shape_mb && shape_beat == mb_shape_beats[shape_mb] - 8 && edge_count < tail_until
        && !(direct_mb > shape_mb || (direct_mb == shape_mb && direct_beat >= 2)))
      can_shape = 0;
    if (!can_direct && !can_shape) begin
      idle_pred();
      return;
    end
    if (can_direct && can_shape)
      pick_direct = stall_mode ? chance(RNG_PRED, 50) : 1'b1;
    else
      pick_direct = can_direct;

    if (pick_direct) begin
      index = mb_direct_base[direct_mb] + direct_beat;
      pred_tag = case_direct[index][263:256];
      pred_data = case_direct[index][255:0];
      pred_offer = OFFER_DIRECT;
    end else begin
      index = mb_shape_base[shape_mb] + shape_beat;
      pred_tag = case_shape[index][263:256];
      pred_data = case_shape[index][255:0];
      pred_offer = OFFER_STREAM;
    end
    pred_valid = 1'b1;
  endtask

  task automatic drive_mv();
    bit injected;
    if (mv_valid)
      return;
    mv_offer = OFFER_NONE;
    if (streams_on && mv_index < mv_total) begin
      if (order_mode) begin
        try_inject_mv(injected);
        if (injected)
          return;
      end
      if (!(stall_mode && stall(1))) begin
        mv_data = case_mv[mv_index];
        mv_valid = 1'b1;
        mv_offer = OFFER_STREAM;
        return;
      end
    end
    mv_valid = 1'b0;
    if (stall_mode)
      mv_data = random64(RNG_DATA);
  endtask

  // Late-record runs hold the record of every odd macroblock until LATE_COL
  // edges after the first request beat of the macroblock before it. The
  // direct unit has then finished its neighbour fetch and waits for the
  // record.
  function automatic bit record_held(input int m);
    if (!late_col_mode || m % 2 == 0)
      return 0;
    return t_first_dreq[m - 1] < 0 || edge_count + 1 < t_first_dreq[m - 1] + LATE_COL;
  endfunction

  task automatic drive_col();
    logic [255:0] noise;
    if (col_valid)
      return;
    if (!streams_on || col_index >= col_total || (col_lazy && col_owner[col_index] > dreq_started + 1)
        || record_held(col_owner[col_index]) || (stall_mode && stall(2))) begin
      col_valid = 1'b0;
      if (stall_mode) begin
        noise = random_beat();
        col_data = noise[135:0];
      end
      return;
    end
    col_data = case_col[col_index];
    col_valid = 1'b1;
  endtask

  task automatic drive_ready();
    if (!streams_on) begin
      dreq_ready = 1'b0;
      dec_ready = 1'b0;
      return;
    end
    dreq_ready = !hold_dreq_ready && edge_count + 1 > dreq_block_until && !(stall_mode && stall(3));
    dec_ready = !hold_dec_ready && !(stall_mode && stall(4));
  endtask

  // ==========================================================================
  // Clock-domain step, at every falling clk edge
  // ==========================================================================

  task automatic note_request_valid();
    int m;
    if (dreq_valid !== 1'b1 || dreq_count % 4 != 0)
      return;
    m = dreq_count / 4;
    if (m < n_mb && t_dreq_valid[m] < 0)
      t_dreq_valid[m] = edge_count;
  endtask

  task automatic watch_loop();
    if (!loop_pending)
      return;
    if (t_dreq_valid[loop_mb] >= 0)
      close_loop_check(t_dreq_valid[loop_mb] - loop_start);
    else if (edge_count - loop_start > LOOP_LIMIT)
      close_loop_check(edge_count - loop_start);
  endtask

  // A beat offered on dreq_ or dec_ stays, unchanged, until it is taken.
  task automatic check_output_hold();
    if (reset_tracking || rst_n !== 1'b1)
      return;
    if (offered[3] && !dreq_fire && (dreq_valid !== 1'b1 || dreq_data !== dreq_captured))
      report_error($sformatf("dreq_: beat %016h withdrawn or changed before it was taken (now valid %b, %016h)",
                             dreq_captured, dreq_valid, dreq_data));
    if (offered[4] && !dec_fire && (dec_valid !== 1'b1 || dec_data !== dec_captured))
      report_error($sformatf("dec_: beat %032h withdrawn or changed before it was taken (now valid %b, %032h)",
                             dec_captured, dec_valid, dec_data));
  endtask

  // Both sides of every handshake are stable until the coming edge.
  task automatic latch_transfers();
    pred_fire = pred_valid && pred_ready === 1'b1;
    mv_fire = mv_valid && mv_ready === 1'b1;
    col_fire = col_valid && col_ready === 1'b1;
    dreq_fire = dreq_ready && dreq_valid === 1'b1;
    dec_fire = dec_ready && dec_valid === 1'b1;
    offered = {dec_valid === 1'b1, dreq_valid === 1'b1, col_valid, mv_valid, pred_valid};
    dreq_captured = dreq_data;
    dec_captured = dec_data;
    if (loop_pending && !dreq_ready)
      loop_ready_high = 0;
  endtask

  task automatic clock_step();
    check_and_drive_ref();
    take_transfers();
    watch_reset();
    check_output_hold();
    check_known_outputs();
    if (start_request) begin
      restart_streams(0);
      streams_on = 1;
      start_request = 0;
    end
    note_request_valid();
    watch_loop();
    drive_pred();
    drive_mv();
    drive_col();
    drive_ready();
    latch_transfers();
  endtask

  // A falling clk at time 0 comes from the start value of clk and follows no
  // rising edge, so it is not a step.
  always @(negedge clk)
    if (edge_count > 0)
      clock_step();

  // ==========================================================================
  // APB master
  // ==========================================================================

  bit           presetn_fell;
  logic [31:0]  shadow [0:1][0:19];
  int           held_writes;
  logic [31:0]  background_rdata;
  bit           background_error;
  bit           background_aborted;
  bit           background_done;

  // The master is reset with the bridge. Blocking assignments are intended in
  // this bench process.
  /* verilator lint_off BLKSEQ */
  always @(negedge presetn) begin
    presetn_fell = 1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end
  /* verilator lint_on BLKSEQ */

  // Every access goes through apb_server, one at a time, so the bus protocol
  // exists once. An access starts at a falling pclk edge, and its setup phase
  // is sampled at the next rising edge. A presetn pulse abandons it, as it does
  // the bridge.
  bit          apb_request;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  logic [31:0] apb_result_rdata;
  bit          apb_result_error;
  bit          apb_result_aborted;
  int          apb_served;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit slave_error, output bit aborted);
    int ticket;
    wait (!apb_request);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    ticket = apb_served;
    apb_request = 1;
    wait (apb_served != ticket);
    rdata = apb_result_rdata;
    slave_error = apb_result_error;
    aborted = apb_result_aborted;
  endtask

  task automatic apb_transfer();
    int waited;
    apb_result_rdata = 32'h0;
    apb_result_error = 0;
    apb_result_aborted = 0;
    @(negedge pclk);
    if (!presetn) begin
      apb_result_aborted = 1;
      return;
    end
    presetn_fell = 0;
    apb_paddr = apb_request_address;
    apb_pwrite = apb_request_write;
    apb_pwdata = apb_request_wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(posedge pclk);
    #(APB_HOLD_NS);
    if (presetn_fell) begin
      apb_result_aborted = 1;
      return;
    end
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge pclk);
      if (presetn_fell) begin
        apb_result_aborted = 1;
        return;
      end
      if ($isunknown(apb_pready))
        report_error("apb_pready unknown during an access");
      if (apb_pready === 1'b1) begin
        apb_result_rdata = apb_prdata;
        apb_result_error = apb_pslverr;
        @(posedge pclk);
        #(APB_HOLD_NS);
        if (presetn_fell)
          apb_result_aborted = 1;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        if (apb_result_error && apb_result_rdata !== 32'h0)
          report_error($sformatf("APB %s %03h completed with PSLVERR and read data %08h, not 0",
                                 apb_request_write ? "write" : "read", apb_request_address, apb_result_rdata));
        return;
      end
      waited++;
      if (waited == APB_TIMEOUT) begin
        report_error($sformatf("APB %s %03h: no apb_pready in %0d pclk cycles", apb_request_write ? "write" : "read",
                               apb_request_address, APB_TIMEOUT));
        finish_run("APB access hangs");
      end
    end
  endtask

  task automatic apb_server();
    forever begin
      wait (apb_request);
      apb_transfer();
      apb_request = 0;
      apb_served++;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] rdata, output bit slave_error);
    bit aborted;
    apb_access(0, address, 32'h0, rdata, slave_error, aborted);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] wdata, output bit slave_error);
    logic [31:0] unused;
    bit          aborted;
    apb_access(1, address, wdata, unused, slave_error, aborted);
  endtask

  task automatic background_access(input bit write, input logic [11:0] address, input logic [31:0] wdata);
    background_done = 0;
    fork
      begin
        apb_access(write, address, wdata, background_rdata, background_error, background_aborted);
        background_done = 1;
      end
    join_none
  endtask

  // Reads that must complete normally and return what is expected.
  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit          slave_error;
    apb_read(address, data, slave_error);
    if (slave_error || data !== expected)
      report_error($sformatf("APB read %s (%03h): expected %08h, got %08h with PSLVERR %0d", what, address, expected,
                             data, slave_error));
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input string what);
    bit slave_error;
    apb_write(address, value, slave_error);
    if (slave_error)
      report_error($sformatf("APB write %s (%03h) completed with PSLVERR", what, address));
  endtask

  function automatic logic [11:0] set_register_address(input int r);
    case (r)
      0:       return ADDR_LAMBDA;
      1:       return ADDR_SLICE;
      2:       return ADDR_WIDTH;
      3:       return ADDR_COUNT;
      default: return 12'(ADDR_SCALE + 4 * (r - 4));
    endcase
  endfunction

  function automatic logic [31:0] set_register_mask(input int r);
    case (r)
      0:       return 32'h0000_00FF;
      1:       return 32'h0000_0007;
      2:       return 32'h0000_00FF;
      3:       return 32'h0000_FFFF;
      default: return 32'h0001_F7FF;
    endcase
  endfunction

  task automatic reset_shadows();
    for (int s = 0; s < 2; s++)
      for (int r = 0; r < 20; r++)
        shadow[s][r] = (r == 2 || r == 3) ? 32'h1 : 32'h0;
  endtask

  function automatic int picture_set(input int p);
    return (p % 2 == 0) ? 1 : 0;
  endfunction

  // ==========================================================================
  // APB traffic beside the case
  // ==========================================================================

  function automatic logic [11:0] unmapped_address();
    if (chance(RNG_APB, 50))
      return 12'(12'h020 + 4 * random_below(RNG_APB, 8));
    return 12'(12'h080 + 4 * random_below(RNG_APB, 992));
  endfunction

  // With free_set, the next set holds no macroblock and is never armed again,
  // so its registers can be written and read back.
  task automatic random_access(input bit free_set);
    logic [31:0] data;
    logic [31:0] value;
    bit          slave_error;
    int          choice;
    int          r;
    int          next_set;

    choice = random_below(RNG_APB, free_set ? 9 : 7);
    case (choice)
      0: expect_read(ADDR_ID, ID_VALUE, "ID");
      1: begin
        apb_read(ADDR_STATUS, data, slave_error);
        if (slave_error || (data & ~expected_status) != 0)
          report_error($sformatf("STATUS reads %08h (PSLVERR %0d) during the case, final value expected %08h", data,
                                 slave_error, expected_status));
      end
      2: begin
        apb_read(ADDR_SET_CTRL, data, slave_error);
        if (slave_error || (data & ~32'h0000_0101) != 0)
          report_error($sformatf("SET_CTRL reads %08h with PSLVERR %0d", data, slave_error));
      end
      3: expect_read(unmapped_address(), 32'h0, "unmapped address");
      4: expect_write(unmapped_address(), 32'(random64(RNG_APB)), "unmapped address");
      5: expect_write(ADDR_ID, 32'(random64(RNG_APB)), "ID, read only");
      6: expect_write(ADDR_STATUS, 32'h0, "STATUS with no bit");
      default: begin
        next_set = 1 - picture_set(n_pictures - 1);
        r = random_below(RNG_APB, 20);
        value = 32'(random64(RNG_APB));
        if (r == 2)
          value = 32'(1 + random_below(RNG_APB, 240)) | (value & 32'hFFFF_FF00);
        if (r == 3 && value[15:0] == 0)
          value[0] = 1'b1;
        if (choice == 7) begin
          expect_write(set_register_address(r), value, "next parameter set");
          shadow[next_set][r] = value & set_register_mask(r);
        end
        expect_read(set_register_address(r), shadow[next_set][r], "next parameter set");
      end
    endcase
  endtask

  // ==========================================================================
  // Order checks over APB
  // ==========================================================================

  // Port 0 is pred_ (STATUS.ORDER), port 1 is mv_ (STATUS.MV_ORDER).
  task automatic service_port(input int port);
    logic [31:0] data;
    logic [31:0] bit_expected;
    logic [31:0] bit_other;
    int          kind;
    bit          slave_error;

    if (!inject_busy[port] || !inject_accepted[port])
      return;
    kind = inject_kind[port];
    wait (edge_count >= inject_edge[kind] + 40);
    bit_expected = (port == 1) ? STATUS_MV_ORDER : STATUS_ORDER;
    bit_other = (port == 1) ? STATUS_ORDER : STATUS_MV_ORDER;
    apb_read(ADDR_STATUS, data, slave_error);
    if (slave_error || (data & bit_expected) == 0)
      report_error($sformatf("%s at MB %0d, accepted at edge %0d: STATUS reads %08h, bit %08h not set",
                             inject_name[kind], inject_mb[kind], inject_edge[kind], data, bit_expected));
    if ((data & bit_other) != 0 && !inject_busy[1 - port])
      report_error($sformatf("%s at MB %0d: STATUS reads %08h, bit %08h set with no violation on its port",
                             inject_name[kind], inject_mb[kind], data, bit_other));
    if ((expected_status & (STATUS_ORDER | STATUS_MV_ORDER)) == 0) begin
      expect_write(ADDR_STATUS, bit_expected, "STATUS clear");
      apb_read(ADDR_STATUS, data, slave_error);
      if (slave_error || (data & bit_expected) != 0)
        report_error($sformatf("STATUS reads %08h after writing 1 to bit %08h", data, bit_expected));
    end
    $display("ORDER %s checked (accepted at edge %0d)", inject_name[kind], inject_edge[kind]);
    inject_busy[port] = 0;
  endtask

  task automatic service_injection();
    service_port(0);
    service_port(1);
  endtask

  task automatic between_polls();
    if (order_mode)
      service_injection();
    if (stall_mode && chance(RNG_APB, 50))
      random_access(0);
  endtask

  // ==========================================================================
  // Parameter sets
  // ==========================================================================

  // A write to the set of picture p-2 is held until that picture's last
  // macroblock has sent its decision.
  task automatic check_set_free(input int p, input logic [11:0] address);
    if (p >= 2 && dec_mb < picture_first_mb[p - 1])
      report_error($sformatf("picture %0d: write to %03h completed while MB %0d of picture %0d, in the same set, had not sent its decision (interface 10.1)",
                             p, address, dec_mb, p - 2));
  endtask

  // Writes the registers that differ from what the set holds, arms it, and
  // waits until the set is in use before the next picture.
  task automatic program_pictures();
    int          epoch;
    int          set_index;
    logic [31:0] value;
    logic [31:0] data;
    bit          slave_error;

    epoch = core_epoch;
    for (int p = 0; p < n_pictures; p++) begin
      set_index = picture_set(p);

      // first use of each set after a reset: every register as the bench left it
      if (p < 2)
        for (int r = 0; r < 20; r++) begin
          apb_read(set_register_address(r), data, slave_error);
          if (epoch != core_epoch)
            return;
          if (slave_error || data !== shadow[set_index][r])
            report_error($sformatf("set %0d register %03h reads %08h (PSLVERR %0d) before picture %0d, expected %08h",
                                   set_index, set_register_address(r), data, slave_error, p, shadow[set_index][r]));
          if (order_mode)
            service_injection();
        end

      for (int r = 0; r < 20; r++) begin
        value = case_pictures[20*p + r];
        if (value != shadow[set_index][r]) begin
          if (p >= 2 && dec_mb < picture_first_mb[p - 1])
            held_writes++;
          apb_write(set_register_address(r), value, slave_error);
          if (epoch != core_epoch)
            return;
          if (slave_error)
            report_error($sformatf("picture %0d: register %03h write completed with PSLVERR", p,
                                   set_register_address(r)));
          check_set_free(p, set_register_address(r));
          shadow[set_index][r] = value;
          if (stall_mode && chance(RNG_APB, 20))
            random_access(0);
          if (order_mode)
            service_injection();
        end
      end

      if (p >= 2 && dec_mb < picture_first_mb[p - 1])
        held_writes++;
      apb_write(ADDR_SET_CTRL, 32'h1, slave_error);
      if (epoch != core_epoch)
        return;
      if (slave_error)
        report_error($sformatf("picture %0d: SET_CTRL write completed with PSLVERR", p));
      check_set_free(p, ADDR_SET_CTRL);
      armed_count = p + 1;

      forever begin
        apb_read(ADDR_SET_CTRL, data, slave_error);
        if (epoch != core_epoch)
          return;
        if (slave_error)
          report_error("SET_CTRL read completed with PSLVERR");
        if (data[0] == 1'b0) begin
          if (data[8] != set_index[0])
            report_error($sformatf("picture %0d: SET_CTRL shows set %0d in use, armed set %0d", p, data[8],
                                   set_index));
          break;
        end
        between_polls();
      end
    end
  endtask

  // ==========================================================================
  // Run steps
  // ==========================================================================

  task automatic wait_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic start_streams();
    start_request = 1;
    wait (start_request == 0);
  endtask

  function automatic bit case_done();
    return dec_mb >= n_mb && dreq_count >= 4 * n_mb;
  endfunction

  task automatic run_until_done();
    while (!case_done()) begin
      if (order_mode)
        service_injection();
      if (stall_mode)
        random_access(dec_mb >= picture_first_mb[n_pictures - 1]);
      else
        @(negedge pclk);
    end
  endtask

  task automatic print_throughput();
    int first;
    int last;
    int cycles;
    first = n_mb / 4;
    last = n_mb - 1 - n_mb / 4;
    if (last - first < 4) begin
      report_error($sformatf("case has %0d macroblocks, too few to measure cycles per macroblock", n_mb));
      return;
    end
    cycles = (t_dec_header[last] - t_dec_header[first] + (last - first) / 2) / (last - first);
    $display("THROUGHPUT decision headers of MB %0d to %0d: %0d edges over %0d macroblocks", first, last,
             t_dec_header[last] - t_dec_header[first], last - first);
    $display("FIGURE mb_cycles %0d", cycles);
    $display("FIGURE steady_start_ns %0d", int'(real'(t_dec_header[first]) * period_ns));
    $display("FIGURE steady_end_ns %0d", int'(real'(t_dec_header[last]) * period_ns));
  endtask

  task automatic final_checks();
    logic [31:0] data;
    bit          slave_error;

    run_until_done();
    wait_edges(300);
    if (order_mode)
      service_injection();

    apb_read(ADDR_STATUS, data, slave_error);
    if (slave_error || data !== expected_status)
      report_error($sformatf("STATUS at the end: expected %08h, got %08h (PSLVERR %0d)", expected_status, data,
                             slave_error));
    expect_read(ADDR_MB_DONE, 32'(n_mb % 65536), "MB_DONE at the end");
    expect_read(ADDR_ID, ID_VALUE, "ID");

    if (shape_mb != n_mb || direct_mb != n_mb || mv_index != mv_total || col_index != col_total)
      report_error($sformatf("streams not consumed: shape MB %0d, direct MB %0d, vector %0d of %0d, colocated %0d of %0d",
                             shape_mb, direct_mb, mv_index, mv_total, col_index, col_total));
    if (dec_count != dec_total || dreq_count != 4 * n_mb)
      report_error($sformatf("%0d decision beats of %0d, %0d request beats of %0d", dec_count, dec_total, dreq_count,
                             4 * n_mb));
    if (order_mode)
      for (int k = 0; k < INJECT_KINDS; k++)
        if (!inject_done[k])
          report_error($sformatf("order violation '%s' found no place in case %s", inject_name[k], case_name));
    $display("LOOP %0d macroblocks met the conditions of interface 5, worst %0d cycles", loop_checked, loop_worst);
    $display("SETS %0d writes met a set still in use", held_writes);
  endtask

  // After a core reset: the direct beat offered in the first cycle must have
  // been taken and flagged, and nothing else may be left in STATUS.
  task automatic check_first_beat(input string what);
    int waited;
    waited = 0;
    while (!first_beat_taken && waited < 400) begin
      @(negedge clk);
      waited++;
    end
    if (!first_beat_taken) begin
      report_error($sformatf("%s: the pred_ beat offered from the first cycle after the reset was not taken", what));
      return;
    end
    wait (edge_count >= first_beat_edge + 40);
    expect_read(ADDR_STATUS, STATUS_ORDER, {what, ": STATUS after a direct beat with no request"});
    expect_write(ADDR_STATUS, STATUS_ORDER, "STATUS clear");
    expect_read(ADDR_STATUS, 32'h0, {what, ": STATUS after clearing ORDER"});
  endtask

  // ==========================================================================
  // Jobs
  // ==========================================================================

  // The longer sequences run in job_server, so that each exists once in the
  // simulation model however many tests call it.
  localparam int JOB_PROGRAM    = 1;
  localparam int JOB_FINAL      = 2;
  localparam int JOB_FIRST_BEAT = 3;

  int    job_code;
  string job_text;
  int    jobs_done;

  task automatic run_job(input int code, input string text);
    int ticket;
    wait (job_code == 0);
    job_text = text;
    ticket = jobs_done;
    job_code = code;
    wait (jobs_done != ticket);
  endtask

  task automatic job_server();
    forever begin
      wait (job_code != 0);
      case (job_code)
        JOB_PROGRAM:    program_pictures();
        JOB_FINAL:      final_checks();
        JOB_FIRST_BEAT: check_first_beat(job_text);
        default:        report_error("unknown job");
      endcase
      job_code = 0;
      jobs_done++;
    end
  endtask

  task automatic program_job();
    run_job(JOB_PROGRAM, "");
  endtask

  task automatic final_job();
    run_job(JOB_FINAL, "");
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_case();
    start_streams();
    program_job();
    final_job();
    if (test_name == "workload")
      print_throughput();
  endtask

  task automatic core_reset_trigger(input int after_mb, input real phase, input bit drain);
    int waited;
    wait (dec_mb >= after_mb);
    hold_dec_ready = 1;
    waited = 0;
    while (dec_valid !== 1'b1 && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    hold_dreq_ready = 1;
    waited = 0;
    while (dreq_valid !== 1'b1 && waited < 3000) begin
      @(negedge clk);
      waited++;
    end
    col_lazy = 0;
    @(negedge clk);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b0;
    core_epoch++;
    $display("RESET rst_n falls %.3f of a cycle after edge %0d", phase, edge_count);
    if (drain) begin
      @(negedge clk);
      hold_dec_ready = 0;
      hold_dreq_ready = 0;
    end
  endtask

  task automatic release_core_reset(input real phase);
    @(posedge pclk);
    #(0.4);
    @(posedge clk);
    #(phase * period_ns);
    rst_n = 1'b1;
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit          slave_error;
    int          after_mb [0:3];
    real         assert_phase [0:3];
    real         release_phase [0:3];

    after_mb = '{2, 4, 3, 6};
    assert_phase = '{0.13, 0.38, 0.62, 0.87};
    release_phase = '{0.71, 0.09, 0.46, 0.93};
    for (int pass = 0; pass < 4; pass++)
      if (after_mb[pass] > n_mb - 2)
        after_mb[pass] = n_mb - 2;

    start_streams();
    for (int pass = 0; pass < 4; pass++) begin
      fork
        core_reset_trigger(after_mb[pass], assert_phase[pass], pass % 2 == 1);
      join_none
      program_job();
      wait (core_epoch == pass + 1);

      // during the reset
      @(negedge pclk);
      apb_read(ADDR_ID, data, slave_error);
      if (!slave_error || data !== 32'h0)
        report_error($sformatf("APB read during core reset: PSLVERR %0d, data %08h, expected 1 and 0", slave_error,
                               data));
      apb_write(ADDR_LAMBDA, 32'h5A, slave_error);
      if (!slave_error)
        report_error("APB write during core reset completed without PSLVERR");
      wait (restart_count == pass + 1);
      wait_edges(4);
      release_core_reset(release_phase[pass]);

      // The bridge sees the end of a core reset at the third pclk edge after
      // rst_n rises (interface 9.3): a setup phase sampled at the second edge
      // (even passes) gives PSLVERR, one at the third (odd passes) not.
      @(posedge pclk);
      if (pass % 2 == 1)
        @(posedge pclk);
      apb_read(ADDR_ID, data, slave_error);
      if (pass % 2 == 0 && !(slave_error && data === 32'h0))
        report_error($sformatf("APB read of ID at the second pclk edge after core reset: PSLVERR %0d, data %08h, expected 1 and 0",
                               slave_error, data));
      if (pass % 2 == 1 && !(!slave_error && data === ID_VALUE))
        report_error($sformatf("APB read of ID at the third pclk edge after core reset: PSLVERR %0d, data %08h",
                               slave_error, data));
      $display("RESET first APB access after the core reset: PSLVERR %0d", slave_error);
      expect_read(ADDR_ID, ID_VALUE, "ID after core reset");
      run_job(JOB_FIRST_BEAT, "core reset");
      expect_read(ADDR_LAMBDA, 32'h0, "LAMBDA after a write during core reset");
      reset_shadows();
    end
    program_job();
    final_job();
  endtask

  task automatic presetn_during(input bit write, input logic [11:0] address, input logic [31:0] value,
                                input real phase, input real width);
    background_access(write, address, value);
    wait (apb_psel === 1'b1);
    #(phase * 10.0);
    presetn = 1'b0;
    #(width * 10.0);
    @(posedge pclk);
    #(0.8 + width);
    presetn = 1'b1;
    wait (background_done);
    $display("APBRESET %s %03h: presetn %.2f pclk cycles after setup, access %s", write ? "write" : "read",
             address, phase, background_aborted ? "abandoned" : "completed");
  endtask

  task automatic test_apb_reset();
    int          next_set;
    logic [31:0] data;
    logic [31:0] old_value;
    bit          slave_error;
    int          write_register [0:3];
    logic [31:0] write_value [0:3];
    real         write_phase [0:3];
    logic [11:0] read_address [0:2];
    real         read_phase [0:2];

    write_register = '{0, 9, 2, 13};
    write_value = '{32'hA5, 32'h1_3456, 32'h3C, 32'h0_A7F1};
    write_phase = '{0.35, 1.55, 3.4, 5.8};
    read_address = '{ADDR_STATUS, ADDR_ID, ADDR_SET_CTRL};
    read_phase = '{0.8, 2.6, 4.3};

    start_streams();
    program_job();
    wait (dec_mb >= picture_first_mb[n_pictures - 1]);
    next_set = 1 - picture_set(n_pictures - 1);

    for (int k = 0; k < 4; k++) begin
      old_value = shadow[next_set][write_register[k]];
      presetn_during(1, set_register_address(write_register[k]), write_value[k], write_phase[k], 1.3 + 0.4 * k);
      apb_read(set_register_address(write_register[k]), data, slave_error);
      if (slave_error)
        report_error("APB read in the first pclk cycle after presetn completed with PSLVERR");
      else if (write_phase[k] > 3.0 && data !== write_value[k])
        report_error($sformatf("write to %03h that reached the core before presetn: reads %08h, expected %08h",
                               set_register_address(write_register[k]), data, write_value[k]));
      else if (data !== write_value[k] && data !== old_value)
        report_error($sformatf("write to %03h abandoned by presetn: reads %08h, neither %08h nor %08h",
                               set_register_address(write_register[k]), data, old_value, write_value[k]));
      shadow[next_set][write_register[k]] = data;
      expect_read(ADDR_ID, ID_VALUE, "ID after presetn");
    end

    for (int k = 0; k < 3; k++) begin
      presetn_during(0, read_address[k], 32'h0, read_phase[k], 2.1 - 0.3 * k);
      expect_read(ADDR_ID, ID_VALUE, "ID in the first pclk cycle after presetn");
      expect_read(set_register_address(write_register[k]), shadow[next_set][write_register[k]],
                  "next set after presetn");
    end
    final_job();
  endtask

  task automatic short_pulse_during(input bit write, input logic [11:0] address, input logic [31:0] value,
                                    input real offset);
    background_access(write, address, value);
    wait (apb_penable === 1'b1);
    @(posedge pclk);
    #(offset);
    rst_n = 1'b0;
    core_epoch++;
    #(2.0 * period_ns);
    rst_n = 1'b1;
    wait (background_done);
    if (background_aborted || !background_error)
      report_error($sformatf("APB %s pending at a 2-cycle core reset completed with PSLVERR %0d (abandoned %0d), expected PSLVERR",
                             write ? "write" : "read", background_error, background_aborted));
    if (!write && background_rdata !== 32'h0)
      report_error($sformatf("APB read pending at a 2-cycle core reset returned %08h, expected 0", background_rdata));
  endtask

  task automatic test_short_reset();
    start_streams();
    program_job();
    wait (dec_mb >= 3);
    short_pulse_during(1, ADDR_LAMBDA, 32'h77, 2.3);
    expect_read(ADDR_ID, ID_VALUE, "ID in the next pclk cycle after the 2-cycle reset");
    expect_write(ADDR_LAMBDA, 32'h42, "LAMBDA after the 2-cycle reset");
    expect_read(ADDR_LAMBDA, 32'h42, "LAMBDA after the 2-cycle reset");
    reset_shadows();
    shadow[1][0] = 32'h42;
    wait (restart_count == 1);
    run_job(JOB_FIRST_BEAT, "2-cycle reset during a write");

    program_job();
    wait (dec_mb >= 4);
    short_pulse_during(0, ADDR_STATUS, 32'h0, 3.1);
    expect_write(ADDR_LAMBDA, 32'h24, "LAMBDA in the next pclk cycle after the 2-cycle reset");
    expect_read(ADDR_LAMBDA, 32'h24, "LAMBDA after the 2-cycle reset");
    reset_shadows();
    shadow[1][0] = 32'h24;
    wait (restart_count == 2);
    run_job(JOB_FIRST_BEAT, "2-cycle reset during a read");

    program_job();
    final_job();
  endtask

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  task automatic watchdog(input int limit_edges);
    forever begin
      wait_edges(200);
      if (error_count >= MAX_ERRORS)
        finish_run("too many errors");
      if (edge_count > limit_edges)
        finish_run($sformatf("watchdog: %0d edges, limit %0d; shape MB %0d, direct MB %0d, request beats %0d, decision MB %0d",
                             edge_count, limit_edges, shape_mb, direct_mb, dreq_count, dec_mb));
      if (streams_on && !case_done() && edge_count - last_progress > 30000)
        finish_run($sformatf("watchdog: no transfer on pred_, dreq_ or dec_ for 30000 edges; shape MB %0d beat %0d, direct MB %0d, request beats %0d, decision MB %0d, pred_ready %b, dreq_valid %b, dec_valid %b",
                             shape_mb, shape_beat, direct_mb, dreq_count, dec_mb, pred_ready, dreq_valid,
                             dec_valid));
    end
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  function automatic logic [63:0] text_hash(input string text);
    logic [63:0] hash;
    hash = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < text.len(); i++)
      hash = (hash ^ 64'(text[i])) * 64'h0000_0100_0000_01B3;
    return hash;
  endfunction

  task automatic initialise();
    logic [63:0] run_hash;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.909;
    case (test_name)
      "order":       case_name = "boundary";
      "core_reset":  case_name = "stalls";
      "apb_reset":   case_name = "stalls";
      "short_reset": case_name = "stalls";
      default:       case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    if (!$value$plusargs("case_dir=%s", case_folder))
      case_folder = "tests/cases";

    stall_mode = (test_name == "stalls");
    order_mode = (test_name == "order");
    reset_mode = (test_name == "core_reset");
    paced_mode = (test_name == "pslice");
    late_col_mode = (test_name == "temporal");
    restart_on_reset = 1;

    run_hash = text_hash($sformatf("%s/%0d", test_name, seed));
    for (int i = 0; i < 6; i++) begin
      random_state[i] = mix64(run_hash + 64'(i));
      if (random_state[i] == 0)
        random_state[i] = 64'h1;
    end
    clk_high_ns = real'(int'(period_ns * 500.0)) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    pclk_offset_ns = 0.25 + real'(random_below(RNG_PCLK, 9500)) / 1000.0;

    inject_name = '{"wrong shape beat", "reserved pass", "direct beat with no request", "S(n+2) before D(n) ends",
                    "wrong direct beat", "list-1 pass in a P slice", "mv_ wrong parity",
                    "mv_ wrong parity with last", "mv_ reserved bits"};
    for (int k = 0; k < INJECT_KINDS; k++) begin
      inject_done[k] = 0;
      inject_edge[k] = -1;
      inject_mb[k] = -1;
    end
    inject_busy = '{0, 0};
    inject_kind = '{0, 0};
    inject_accepted = '{0, 0};

    error_count = 0;
    edge_count = 0;
    reset_low_at_edge = 0;
    reset_tracking = 0;
    reset_assert_edge = 0;
    reset_release_edge = -1;
    reset_seen = 0;
    reset_transfers = 0;
    reset_held = '{0, 0};
    streams_on = 0;
    start_request = 0;
    restart_count = 0;
    core_epoch = 0;
    reset_tracking = 0;
    reset_seen = 0;
    reset_transfers = 0;
    reset_held = '{0, 0};
    offered = '0;
    dreq_captured = '0;
    dec_captured = '0;
    reset_assert_edge = -1;
    reset_release_edge = -1;
    loop_checked = 0;
    loop_worst = -1000;
    ref_driven = 0;
    ref_history[0] = '0;
    ref_history[1] = '0;
    for (int i = 0; i < 5; i++)
      stall_left[i] = 0;
    presetn_fell = 0;
    held_writes = 0;
    apb_request = 0;
    apb_served = 0;
    job_code = 0;
    jobs_done = 0;
    background_done = 0;
    background_error = 0;
    background_aborted = 0;
    background_rdata = 0;
    pred_fire = 0;
    mv_fire = 0;
    col_fire = 0;
    dreq_fire = 0;
    dec_fire = 0;
    reset_shadows();
    restart_streams(0);

    clk = 1'b0;
    pclk = 1'b0;
    rst_n = 1'b1;
    presetn = 1'b1;
    pred_data = '0;
    pred_tag = '0;
    mv_data = '0;
    col_data = '0;
    dreq_ready = 1'b0;
    dec_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    ref_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  initial begin
    int limit_edges;

    initialise();
    $display("RUN test %s case %s seed %0d, clk %.3f ns, pclk 10 ns from %.3f ns", test_name, case_name, seed,
             period_ns, pclk_offset_ns);
    load_case();

    fork
      run_clk();
      run_pclk();
      apb_server();
      job_server();
    join_none

    limit_edges = 40000 + n_mb * (stall_mode ? 1500 : 700) + (test_name == "core_reset" ? 40000 : 0)
                  + (test_name == "short_reset" ? 20000 : 0);
    fork
      watchdog(limit_edges);
    join_none

    // both resets at power-up
    // Both resets fall before the first clk edge rather than start low, so the
    // synchronizers see an asserting edge from any start state and edge 1 of
    // the reset is the first clk edge.
    #(clk_low_ns / 2.0);
    rst_n = 1'b0;
    presetn = 1'b0;
    wait_edges(24);
    rst_n = 1'b1;
    @(posedge pclk);
    #(2.0);
    presetn = 1'b1;
    wait_edges(20);
    expect_read(ADDR_ID, ID_VALUE, "ID after power-up");

    case (test_name)
      "workload", "stalls", "temporal", "pslice", "edges", "wide", "boundary", "mvlimit", "order":
        test_case();
      "core_reset":
        test_core_reset();
      "apb_reset":
        test_apb_reset();
      "short_reset":
        test_short_reset();
      default: begin
        report_error({"unknown test ", test_name});
      end
    endcase
    finish_run("");
  end

endmodule
