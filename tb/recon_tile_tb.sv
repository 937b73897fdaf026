module recon_tile_tb;
  import recon_pkg::*;

  localparam int MAX_IN_BEATS = 200000;
  localparam int MAX_OUT_BEATS = 400000;
  localparam int MAX_BLOCKS = 100000;
  localparam int MAX_CONFIGS = 256;
  localparam int WATCHDOG_CYCLES = 20000;
  localparam int DRAIN_CYCLES = 300;
  localparam int PRINTED_ERRORS = 20;
  localparam int FATAL_ERRORS = 200;

  typedef enum {
    READY_HIGH,
    READY_RANDOM,
    READY_LOW
  } ready_mode_t;

  logic core_clk;
  logic core_rst_n;
  logic in_valid;
  logic in_ready;
  logic [127:0] in_data;
  logic out_valid;
  logic out_ready;
  logic [39:0] out_sample;
  logic [15:0] out_tag;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  recon_tile dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_sample(out_sample),
    .out_tag(out_tag),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string case_name;
  real period_ns;
  int in_gap;
  int out_stall;
  int seed;
  real chain_limit;

  // case
  logic [127:0] in_beats [MAX_IN_BEATS];
  logic [55:0] out_beats [MAX_OUT_BEATS];
  logic [31:0] beat_counts [2];
  int in_count;
  int out_count;

  // blocks from the descriptors
  int block_count;
  int block_width [MAX_BLOCKS];
  int block_height [MAX_BLOCKS];
  int block_plane [MAX_BLOCKS];
  int block_coef_rows [MAX_BLOCKS];
  bit block_filter_intra [MAX_BLOCKS];
  bit block_cfl [MAX_BLOCKS];
  bit block_last_sb [MAX_BLOCKS];
  int block_last_in [MAX_BLOCKS];
  int block_first_out [MAX_BLOCKS];
  desc_t block_desc [MAX_BLOCKS];
  int block_sb_row [MAX_BLOCKS];
  int config_count;
  int config_index [MAX_CONFIGS];
  int config_blocks_before [MAX_CONFIGS];

  // traffic
  int cycle;
  int cycle_limit;
  int in_index;
  int out_index;
  int in_time [MAX_IN_BEATS];
  int out_time [MAX_OUT_BEATS];
  bit in_fire;
  bit out_fire;
  bit reset_edge;
  bit out_held;
  logic [55:0] held_beat;
  int idle_cycles;
  int first_cycle_beats;
  bit sending;
  bit quiet;
  ready_mode_t ready_mode;

  // verdict
  int error_count;
  bit completed;
  bit finished;
  string figures [$];

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    core_clk = 1'b0;
    forever begin
      #(period_ns * 0.5ns);
      core_clk = ~core_clk;
    end
  end

  function automatic void report(string text);
    error_count++;
    if (error_count <= PRINTED_ERRORS) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
    if (error_count == PRINTED_ERRORS) begin
      $display("further errors are counted but not printed");
    end
  endfunction

  function automatic string describe(logic [55:0] beat);
    return $sformatf("plane %0d column %0d row %0d last_tx %0d last_sb %0d samples %03h %03h %03h %03h",
                     beat[41:40], beat[47:42], beat[53:48], beat[54], beat[55],
                     beat[9:0], beat[19:10], beat[29:20], beat[39:30]);
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("test %s, case %s: %0d cycles, input beats %0d of %0d, output beats %0d of %0d, %0d errors",
             test_name, case_name, cycle, in_index, in_count, out_index, out_count, error_count);
    if (error_count == 0 && completed) begin
      foreach (figures[i]) begin
        $display("%s", figures[i]);
      end
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // settings and case files
  function automatic bit readable(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report($sformatf("cannot read %s", path));
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic void read_settings();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    case (test_name)
      "workload", "filter_intra", "txfm", "modes", "split_tx", "chains_cfl",
      "mono_edge", "frame1080", "config_change", "sb128": case_name = test_name;
      "stalls": case_name = "sb128";
      "reset": case_name = "config_change";
      default: begin
        report($sformatf("unknown test '%s'", test_name));
        case_name = "";
      end
    endcase
    void'($value$plusargs("case=%s", case_name));

    in_gap = (test_name == "stalls") ? 25 : 0;
    out_stall = (test_name == "stalls") ? 25 : 0;
    seed = 1;
    void'($value$plusargs("in_gap=%d", in_gap));
    void'($value$plusargs("out_stall=%d", out_stall));
    void'($value$plusargs("seed=%d", seed));
    chain_limit = 23.0;
    void'($value$plusargs("chain_limit=%f", chain_limit));
    if (in_gap < 0 || in_gap > 90 || out_stall < 0 || out_stall > 90) begin
      report("in_gap and out_stall must lie between 0 and 90 percent");
    end
    void'($urandom(seed));
  endfunction

  function automatic void read_case();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
    if (!readable({folder, "count.hex"}) || !readable({folder, "in.hex"}) || !readable({folder, "out.hex"})) begin
      return;
    end
    beat_counts[0] = 0;
    beat_counts[1] = 0;
    $readmemh({folder, "count.hex"}, beat_counts);
    in_count = int'(beat_counts[0]);
    out_count = int'(beat_counts[1]);
    if (in_count <= 0 || in_count > MAX_IN_BEATS || out_count <= 0 || out_count > MAX_OUT_BEATS) begin
      report($sformatf("count.hex gives %0d input and %0d output beats", in_count, out_count));
      return;
    end
    $readmemh({folder, "in.hex"}, in_beats, 0, in_count - 1);
    $readmemh({folder, "out.hex"}, out_beats, 0, out_count - 1);
  endfunction

  // blocks, from the descriptors the bench sends
  function automatic void decode_case();
    int i;
    int out_total;
    int sb_row;
    int sb_x;
    bit sb_start;
    i = 0;
    out_total = 0;
    sb_row = -1;
    sb_x = 0;
    sb_start = 1'b1;
    block_count = 0;
    config_count = 0;
    while (i < in_count) begin
      logic [127:0] beat;
      beat = in_beats[i];
      if (beat[127:126] == BEAT_CONFIG) begin
        if (config_count == MAX_CONFIGS) begin
          report("too many configuration beats");
          return;
        end
        config_index[config_count] = i;
        config_blocks_before[config_count] = block_count;
        config_count++;
        sb_start = 1'b1;
        i++;
      end else if (beat[127:126] == BEAT_DESC) begin
        int width;
        int height;
        int coef_rows;
        int prediction_beats;
        int coefficient_beats;
        bit filter_intra;
        if (block_count == MAX_BLOCKS) begin
          report("too many blocks");
          return;
        end
        if (beat[23:21] > 3'd4 || beat[26:24] > 3'd4 || beat[86:81] > 6'd32) begin
          report($sformatf("in.hex beat %0d: descriptor out of range", i));
          return;
        end
        width = 4 << beat[23:21];
        height = 4 << beat[26:24];
        coef_rows = int'(beat[86:81]);
        filter_intra = beat[39];
        prediction_beats = (beat[35:32] == MODE_EXTERNAL && !filter_intra) ? (width * height + 11) / 12 : 0;
        coefficient_beats = (coef_rows * (width < 32 ? width : 32) + 6) / 7;

        block_width[block_count] = width;
        block_height[block_count] = height;
        block_plane[block_count] = int'(beat[1:0]);
        block_coef_rows[block_count] = coef_rows;
        block_filter_intra[block_count] = filter_intra;
        block_cfl[block_count] = beat[35:32] == MODE_CFL && beat[1:0] != 2'd0 && !filter_intra;
        block_last_sb[block_count] = beat[87];
        block_last_in[block_count] = i + coefficient_beats;
        block_first_out[block_count] = out_total;
        out_total += width * height / 4;

        // a superblock row starts at a superblock no further right than the one before
        if (sb_start) begin
          if (int'(beat[13:2]) <= sb_x) begin
            sb_row++;
          end
          sb_x = int'(beat[13:2]);
        end
        sb_start = beat[87];
        block_desc[block_count] = beat[DESC_W-1:0];
        block_sb_row[block_count] = sb_row;
        block_count++;
        i += 1 + prediction_beats + coefficient_beats;
      end else begin
        report($sformatf("in.hex beat %0d: type %0d outside a block", i, beat[127:126]));
        return;
      end
    end
    if (i != in_count) begin
      report($sformatf("in.hex: the last block needs %0d beats, count.hex gives %0d", i, in_count));
      return;
    end
    if (out_total != out_count) begin
      report($sformatf("the descriptors give %0d output beats, count.hex %0d", out_total, out_count));
      return;
    end

    for (int b = 0; b < block_count; b++) begin
      for (int k = block_first_out[b]; k <= last_out(b); k++) begin
        if (out_beats[k][54] != (k == last_out(b)) || out_beats[k][55] != (k == last_out(b) && block_last_sb[b])) begin
          report($sformatf("out.hex beat %0d: last_tx or last_sb disagrees with the descriptor of block %0d", k, b));
          return;
        end
      end
    end
  endfunction

  // monitor
  always @(posedge core_clk) begin
    cycle++;
    in_fire = 1'b0;
    out_fire = 1'b0;

    if (core_rst_n !== 1'b1) begin
      if (in_ready !== 1'b0 || out_valid !== 1'b0) begin
        report($sformatf("in_ready %b and out_valid %b while core_rst_n is low", in_ready, out_valid));
      end
      in_index = 0;
      out_index = 0;
      out_held = 1'b0;
      reset_edge = 1'b1;
    end else begin
      if (reset_edge) begin
        if (in_ready !== 1'b1) begin
          report("in_ready is low in the first cycle after reset");
        end
        if (in_valid && in_ready === 1'b1) begin
          first_cycle_beats++;
        end
      end
      reset_edge = 1'b0;

      if (out_held) begin
        if (out_valid !== 1'b1) begin
          report($sformatf("out_valid fell before beat %0d was taken", out_index));
        end else if ({out_tag, out_sample} !== held_beat) begin
          report($sformatf("beat %0d changed while held: %s, then %s", out_index, describe(held_beat),
                           describe({out_tag, out_sample})));
        end
      end

      if (in_valid && in_ready === 1'b1) begin
        in_fire = 1'b1;
        in_time[in_index] = cycle;
        in_index++;
      end

      if (quiet && out_valid !== 1'b0) begin
        report($sformatf("out_valid rose after reset with no beat sent: %s", describe({out_tag, out_sample})));
      end

      if (out_valid === 1'b1 && out_ready) begin
        out_fire = 1'b1;
        if (out_index >= out_count) begin
          report($sformatf("extra beat %0d: %s", out_index, describe({out_tag, out_sample})));
        end else begin
          out_time[out_index] = cycle;
          if ({out_tag, out_sample} !== out_beats[out_index]) begin
            report($sformatf("beat %0d expected %s, got %s", out_index, describe(out_beats[out_index]),
                             describe({out_tag, out_sample})));
          end
        end
        if (out_index < MAX_OUT_BEATS - 1) begin
          out_index++;
        end
      end

      out_held = out_valid === 1'b1 && !out_ready;
      held_beat = {out_tag, out_sample};
    end

    // watchdog
    if (in_fire || out_fire || core_rst_n !== 1'b1 || ready_mode == READY_LOW) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles >= WATCHDOG_CYCLES) begin
      report({$sformatf("no beat moved for %0d cycles, with %0d of %0d input beats taken and %0d of %0d output beats seen, ",
                        idle_cycles, in_index, in_count, out_index, out_count),
              $sformatf("in_valid %b in_ready %b out_valid %b out_ready %b", in_valid, in_ready, out_valid, out_ready)});
      finish_run();
    end
    if (cycle >= cycle_limit) begin
      report($sformatf("the run took more than %0d cycles", cycle_limit));
      finish_run();
    end
    if (error_count >= FATAL_ERRORS) begin
      finish_run();
    end
  end

  // inputs change on the falling edge, away from every edge of the gated unit clocks
  function automatic void drive();
    if (!(in_valid && !in_fire && !reset_edge)) begin
      if (sending && in_index < in_count) begin
        in_valid = reset_edge || $urandom_range(99) >= in_gap;
        in_data = in_beats[in_index];
      end else begin
        in_valid = 1'b0;
      end
    end
    case (ready_mode)
      READY_HIGH: out_ready = 1'b1;
      READY_RANDOM: out_ready = $urandom_range(99) >= out_stall;
      default: out_ready = 1'b0;
    endcase
  endfunction

  task automatic step();
    @(negedge core_clk);
    drive();
  endtask

  task automatic pulse_reset(int cycles);
    $display("reset for %0d cycles from cycle %0d, after %0d input and %0d output beats",
             cycles, cycle + 1, in_index, out_index);
    core_rst_n = 1'b0;
    repeat (cycles) begin
      step();
    end
    core_rst_n = 1'b1;
  endtask

  task automatic send_case();
    sending = 1'b1;
    while (in_index < in_count || out_index < out_count) begin
      step();
    end
    ready_mode = READY_HIGH;
    repeat (DRAIN_CYCLES) begin
      step();
    end
  endtask

  // a reset point has a beat offered at the input and one waiting at the output, and in_ready high if possible
  task automatic wait_for_traffic(int out_beats_taken);
    int waited;
    while (out_index < out_beats_taken) begin
      step();
    end
    waited = 0;
    while (!(in_valid && in_ready === 1'b1 && out_valid === 1'b1) && waited < 2000) begin
      step();
      waited++;
    end
    while (!(in_valid && out_valid === 1'b1) && waited < WATCHDOG_CYCLES) begin
      step();
      waited++;
    end
    if (waited == WATCHDOG_CYCLES) begin
      report($sformatf("no cycle after output beat %0d with a beat offered and a beat waiting", out_beats_taken));
    end
  endtask

  function automatic void check_pass();
    if (in_index != in_count || out_index != out_count) begin
      report($sformatf("%0d of %0d input beats taken, %0d of %0d output beats seen", in_index, in_count, out_index, out_count));
    end
  endfunction

  // the case is sent again with no reset, as a new tile
  task automatic new_pass();
    check_pass();
    in_index = 0;
    out_index = 0;
  endtask

  task automatic run_reset();
    ready_mode = READY_HIGH;
    sending = 1'b1;
    wait_for_traffic(4);
    pulse_reset(1);
    send_case();

    new_pass();
    wait_for_traffic(40);
    pulse_reset(5);
    send_case();

    new_pass();
    while (!(out_index >= 16 && out_valid === 1'b1)) begin
      step();
    end
    ready_mode = READY_LOW;
    out_ready = 1'b0;
    repeat (300) begin
      step();
    end
    if (out_valid !== 1'b1) begin
      report("no beat waits at the output after 300 cycles of out_ready low");
    end
    sending = 1'b0;
    pulse_reset(3);
    ready_mode = READY_HIGH;
    quiet = 1'b1;
    repeat (100) begin
      step();
    end
    quiet = 1'b0;
    send_case();

    if (first_cycle_beats != 3) begin
      report($sformatf("%0d of 3 resets had a beat taken in their first cycle", first_cycle_beats));
    end
  endtask

  // figures and timing rules, from the last pass through the case
  function automatic int last_out(int b);
    return (b + 1 < block_count) ? block_first_out[b + 1] - 1 : out_count - 1;
  endfunction

  function automatic void check_config_hold();
    for (int c = 0; c < config_count; c++) begin
      int i;
      int b;
      i = config_index[c];
      b = config_blocks_before[c];
      if (b > 0 && i + 1 < in_count && in_time[i + 1] <= out_time[last_out(b - 1)]) begin
        report({$sformatf("beat %0d after the configuration beat %0d was taken in cycle %0d, ", i + 1, i, in_time[i + 1]),
                $sformatf("before the last beat of block %0d left in cycle %0d", b - 1, out_time[last_out(b - 1)])});
      end
    end
  endfunction

  function automatic void superblock_figure(string name);
    int previous;
    int largest;
    int count;
    previous = -1;
    largest = 0;
    count = 0;
    for (int k = 0; k < out_count; k++) begin
      if (out_beats[k][55]) begin
        if (previous >= 0 && out_time[k] - out_time[previous] > largest) begin
          largest = out_time[k] - out_time[previous];
        end
        previous = k;
        count++;
      end
    end
    if (count < 2) begin
      report($sformatf("%s: the case has %0d superblocks", name, count));
      return;
    end
    figures.push_back($sformatf("FIGURE %s %0d", name, largest));
  endfunction

  // latest earlier block of b's plane that covers the sample, with row -1 for the bottom row of superblock row sb_row
  function automatic int writer(int b, int column, int sb_row, int row);
    int found;
    found = -1;
    for (int a = b - 1; a >= 0 && block_sb_row[a] >= sb_row; a--) begin
      int left;
      int top;
      left = int'(block_desc[a].x);
      top = int'(block_desc[a].y);
      if (block_sb_row[a] == sb_row && block_plane[a] == block_plane[b] && column >= left && column < left + block_width[a]) begin
        if (row >= 0 && row >= top && row < top + block_height[a]) begin
          return a;
        end
        if (row < 0 && (found < 0 || top + block_height[a] > int'(block_desc[found].y) + block_height[found])) begin
          found = a;
        end
      end
    end
    return found;
  endfunction

  function automatic int carrier(int a, int column, int row);
    for (int k = block_first_out[a]; k <= last_out(a); k++) begin
      if (int'(out_beats[k][47:42]) == column % 64 && int'(out_beats[k][53:48]) == (row - row % 4) % 64) begin
        return k;
      end
    end
    return -1;
  endfunction

  // a sample whose writer or beat is not found counts as owed, and so does a beat taken in the cycle of
  // the coefficient beat; both can only leave the block out of the figure
  function automatic bit owed(int b, int column, int sb_row, int row, int start);
    int a;
    int k;
    a = writer(b, column, sb_row, row);
    if (a < 0) begin
      return 1'b1;
    end
    if (row < 0) begin
      row = int'(block_desc[a].y) + block_height[a] - 1;
    end
    k = carrier(a, column, row);
    return k < 0 || out_time[k] >= start;
  endfunction

  // the edge builder reads the full spans for every mode, clamped at the plane's edge
  function automatic bit prediction_ready(int b);
    desc_t descriptor;
    int x;
    int y;
    int start;
    int above_sb_row;
    int above_span;
    int left_span;
    descriptor = block_desc[b];
    x = int'(descriptor.x);
    y = int'(descriptor.y);
    start = in_time[block_last_in[b]];
    // the mode field decides even on a filter-intra block, as in the edge builder's cfl wait
    if (descriptor.mode == MODE_CFL || descriptor.mode == MODE_EXTERNAL) begin
      return 1'b0;
    end
    above_sb_row = (y == 0) ? block_sb_row[b] - 1 : block_sb_row[b];
    above_span = block_width[b] << descriptor.have_above_right;
    if (above_span > int'(descriptor.cols_to_edge)) begin
      above_span = int'(descriptor.cols_to_edge);
    end
    left_span = block_height[b] << descriptor.have_below_left;
    if (left_span > int'(descriptor.rows_to_edge)) begin
      left_span = int'(descriptor.rows_to_edge);
    end

    // above row with above-right
    if (descriptor.have_above) begin
      for (int column = x; column < x + above_span; column++) begin
        if (owed(b, column, above_sb_row, y - 1, start)) begin
          return 1'b0;
        end
      end
    end

    // left column with below-left
    if (descriptor.have_left) begin
      for (int row = y; row < y + left_span; row++) begin
        if (owed(b, x - 1, block_sb_row[b], row, start)) begin
          return 1'b0;
        end
      end
    end

    // above-left corner
    if (descriptor.have_above && descriptor.have_left && owed(b, x - 1, above_sb_row, y - 1, start)) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void tx4_figure();
    int largest;
    int count;
    int ready_count;
    largest = 0;
    count = 0;
    ready_count = 0;
    for (int b = 0; b < block_count; b++) begin
      if (block_width[b] == 4 && block_height[b] == 4 && block_coef_rows[b] > 0) begin
        count++;
        if (prediction_ready(b)) begin
          if (out_time[last_out(b)] - in_time[block_last_in[b]] > largest) begin
            largest = out_time[last_out(b)] - in_time[block_last_in[b]];
          end
          ready_count++;
        end
      end
    end
    if (count == 0) begin
      report("tx4_latency: the case has no 4x4 block with coefficients");
      return;
    end
    if (ready_count == 0) begin
      report($sformatf("tx4_latency: none of the case's %0d 4x4 blocks with coefficients has its prediction ready", count));
      return;
    end
    figures.push_back($sformatf("FIGURE tx4_latency %0d", largest));
  endfunction

  function automatic void filter_intra_figure();
    real largest;
    int count;
    largest = 0.0;
    count = 0;
    for (int b = 0; b < block_count; b++) begin
      if (block_filter_intra[b] && block_width[b] >= 16 && block_height[b] >= 16) begin
        int area;
        int quarter;
        int three_quarters;
        real per_patch;
        area = block_width[b] * block_height[b];
        quarter = block_first_out[b] + area / 16;
        three_quarters = block_first_out[b] + 3 * area / 16;
        per_patch = real'(out_time[three_quarters] - out_time[quarter]) / real'((3 * area / 16 - area / 16) * 4 / 8);
        if (per_patch > largest) begin
          largest = per_patch;
        end
        count++;
      end
    end
    if (count == 0) begin
      report("fi_patch_cycles: the case has no filter-intra block of 16x16 or larger");
      return;
    end
    figures.push_back($sformatf("FIGURE fi_patch_cycles %0.2f", largest));
  endfunction

  function automatic void rate_figures();
    int chain_sum;
    int chain_count;
    int cfl_sum;
    int cfl_count;
    chain_sum = 0;
    chain_count = 0;
    cfl_sum = 0;
    cfl_count = 0;
    for (int b = 1; b < block_count; b++) begin
      int interval;
      interval = out_time[last_out(b)] - out_time[last_out(b - 1)];
      if (block_plane[b] == 0 && block_width[b] == 4 && block_height[b] == 4 &&
          block_plane[b - 1] == 0 && block_width[b - 1] == 4 && block_height[b - 1] == 4) begin
        chain_sum += interval;
        chain_count++;
      end
      if (block_cfl[b]) begin
        cfl_sum += interval;
        cfl_count++;
      end
    end
    if (chain_count == 0 || cfl_count == 0) begin
      report($sformatf("the case has %0d pairs of chained luma 4x4 blocks and %0d CfL blocks", chain_count, cfl_count));
      return;
    end
    figures.push_back($sformatf("FIGURE chain_cycles_per_block %0.2f", real'(chain_sum) / real'(chain_count)));
    // the limit is 2% above the measured 22.59 on purpose, because an edge build that takes two cycles
    // longer adds only 0.74; retimed RTL that adds latency must raise it with +chain_limit
    if (real'(chain_sum) / real'(chain_count) > chain_limit) begin
      report($sformatf("chain_cycles_per_block %0.2f is above its limit of %0.2f", real'(chain_sum) / real'(chain_count),
                       chain_limit));
    end
    figures.push_back($sformatf("FIGURE cfl_cycles_per_block %0.2f", real'(cfl_sum) / real'(cfl_count)));
  endfunction

  function automatic void analyse();
    if (in_index != in_count || out_index != out_count) begin
      return;
    end
    check_config_hold();
    case (test_name)
      "workload": begin
        superblock_figure("sb_cycles");
        figures.push_back($sformatf("FIGURE lanes %0d", LANES_DEFAULT));
        tx4_figure();
      end
      "filter_intra": filter_intra_figure();
      "split_tx": superblock_figure("split_tx_sb_cycles");
      "chains_cfl": rate_figures();
      default: ;
    endcase
    if (test_name != "reset" && first_cycle_beats != 1) begin
      report("no beat was taken in the first cycle after reset");
    end
  endfunction

  // sequence
  initial begin
    core_rst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    in_index = 0;
    out_index = 0;
    in_count = 0;
    out_count = 0;
    in_fire = 1'b0;
    out_fire = 1'b0;
    reset_edge = 1'b0;
    out_held = 1'b0;
    held_beat = '0;
    idle_cycles = 0;
    first_cycle_beats = 0;
    sending = 1'b0;
    quiet = 1'b0;
    ready_mode = READY_LOW;
    error_count = 0;
    completed = 1'b0;
    finished = 1'b0;
    cycle_limit = 1000000;

    read_settings();
    if (error_count == 0) begin
      read_case();
    end
    if (error_count == 0) begin
      decode_case();
    end
    if (error_count > 0) begin
      finish_run();
    end
    cycle_limit = 100000 + 50 * (in_count + out_count) * (test_name == "reset" ? 4 : 1);

    // a beat is offered in the first cycle after reset in every run
    repeat (4) begin
      step();
    end
    ready_mode = (out_stall > 0) ? READY_RANDOM : READY_HIGH;
    sending = 1'b1;
    drive();
    core_rst_n = 1'b1;

    if (test_name == "reset") begin
      run_reset();
    end else begin
      send_case();
    end
    check_pass();
    analyse();
    completed = 1'b1;
    finish_run();
  end

endmodule
