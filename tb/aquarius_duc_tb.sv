module aquarius_duc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SWEEP_EDGE = 260;
  localparam int RESET_EDGE = 3;
  localparam int LAST_TAKE_EDGE = 2;
  localparam int LAT_SEARCH = 3;
  localparam int REPORT_LIMIT = 12;
`ifdef FOUR_CHANNELS
  localparam int SCQAM_CHANNELS = 4;
`else
  localparam int SCQAM_CHANNELS = 2;
`endif

  bit          clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [31:0] in_data = '0;
  logic [3:0]  in_tag = '0;
  logic        rsp_valid;
  logic        rsp_ready = 1'b1;
  logic [31:0] rsp_data;
  logic        scan_en = 1'b0;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;
  logic [13:0] dac_data;
  logic [11:0] fb_data = '0;

  // the derivative with four sc-qam channels has its own top, with the same ports
`ifdef FOUR_CHANNELS
  aquarius_duc4 dut (
`else
  aquarius_duc dut (
`endif
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   (in_data),
    .in_tag    (in_tag),
    .rsp_valid (rsp_valid),
    .rsp_ready (rsp_ready),
    .rsp_data  (rsp_data),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .dac_data  (dac_data),
    .fb_data   (fb_data)
  );

  // clock, started once the period is known
  realtime period_ns = 0.8138;
  bit      clock_on = 1'b0;

  initial begin
    wait (clock_on);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // vector sets of the run, played in the order given
  string set_name[$];
  int    set_first_seg[$];
  int    seg_set[$];

  // segment table
  int seg_reset[$];
  int seg_fb_delay[$];
  int seg_length[$];
  int seg_dac_first[$];
  int seg_rsp_first[$];
  int seg_rsp_count[$];
  string seg_release[$];
  int    seg_ready_edge[$];
  bit    seg_ready_given[$];

  // stimulus, each entry tagged with its segment
  int        word_seg[$];
  int        word_cycle[$];
  bit [3:0]  word_tag[$];
  bit [31:0] word_data[$];
  int        reset_word_seg[$];
  int        reset_word_edge[$];
  bit [3:0]  reset_word_tag[$];
  bit [31:0] reset_word_data[$];
  bit [3:0]  carried_tag[$];
  bit [31:0] carried_data[$];
  int        ready_seg[$];
  int        ready_cycle[$];
  bit        ready_level[$];
  int        lat_seg[$];
  string     lat_label[$];
  int        lat_value[$];
  int        lat_start[$];
  int        lat_end[$];
  int        fig_seg = -1;
  int        fig_start;
  int        fig_end;

  // expected streams
  bit [13:0] dac_expected[$];
  bit [31:0] rsp_expected[$];

  string test_list;
  string case_dir = "tests/cases";
  int    watchdog_cycles = 0;

  // results
  bit    failed = 1'b0;
  int    error_count = 0;
  int    seg_errors = 0;
  string first_error = "";
  bit    check_unknown = 1'b0;
  int    current_seg = -1;
  string current_phase = "load";
  int    current_cycle = 0;

  // stop the caller here, because Verilator lets a process run on after $finish until it waits
  task automatic bench_fail(input string reason);
    if (!failed) $display("BENCH FAIL %s", reason);
    failed = 1'b1;
    $finish;
    wait (!failed);
  endtask

  // segments are numbered over the whole run, and within their set in parentheses
  function automatic string seg_label(input int s);
    if (s < 0 || s >= seg_set.size()) return $sformatf("seg %0d", s);
    return $sformatf("seg %0d (%s seg %0d)", s, set_name[seg_set[s]], s - set_first_seg[seg_set[s]]);
  endfunction

  function automatic void report(input string message);
    error_count++;
    seg_errors++;
    if (first_error == "")
      first_error = $sformatf("%s %s cycle %0d: %s", seg_label(current_seg), current_phase,
                              current_cycle, message);
    if (seg_errors <= REPORT_LIMIT)
      $display("check failed: %s %s cycle %0d: %s", seg_label(current_seg), current_phase,
               current_cycle, message);
    else if (seg_errors == REPORT_LIMIT + 1)
      $display("check failed: %s: further failures in this segment not listed",
               seg_label(current_seg));
  endfunction

  // file parsing
  function automatic bit is_hex(input string token, input int digits);
    if (token.len() != digits) return 1'b0;
    for (int i = 0; i < token.len(); i++) begin
      byte c = token[i];
      if (!((c >= "0" && c <= "9") || (c >= "a" && c <= "f") || (c >= "A" && c <= "F")))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit is_decimal(input string token);
    if (token.len() == 0 || token.len() > 6) return 1'b0;
    for (int i = 0; i < token.len(); i++)
      if (token[i] < "0" || token[i] > "9") return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit skip_line(input string line);
    string token;
    if ($sscanf(line, "%s", token) != 1) return 1'b1;
    return token[0] == "#";
  endfunction

  function automatic string first_token(input string line);
    string token;
    void'($sscanf(line, "%s", token));
    return token;
  endfunction

  task automatic open_case(input string name, input string suffix, output int fd, output string path);
    path = {case_dir, "/", name, ".", suffix};
    fd = $fopen(path, "r");
    if (fd == 0) bench_fail({"cannot open ", path});
  endtask

  task automatic load_stim(input int set_index);
    int    fd;
    string path;
    string line;
    string keyword;
    string label;
    string token;
    int    line_number = 0;
    int    fields;
    int    a, b, c, d;
    int    last_cycle = -1;
    int    first = seg_length.size();
    int    channels = -1;

    open_case(set_name[set_index], "stim", fd, path);
    while ($fgets(line, fd) > 0) begin
      line_number++;
      // the model states the channel count that it made the set for
      if ($sscanf(line, "# SCQAM_CHANNELS %d", a) == 1) channels = a;
      if (skip_line(line)) continue;
      keyword = first_token(line);
      case (keyword)
        "seg": begin
          fields = $sscanf(line, "%s %d %d %d %d", keyword, a, b, c, d);
          if (fields != 5 || a != seg_length.size() - first || b < 1 || c < 0 || d < 1)
            bench_fail($sformatf("%s line %0d: bad seg line", path, line_number));
          seg_reset.push_back(b);
          seg_fb_delay.push_back(c);
          seg_length.push_back(d);
          seg_set.push_back(set_index);
          seg_release.push_back("");
          seg_ready_edge.push_back(0);
          seg_ready_given.push_back(1'b0);
          last_cycle = -1;
        end
        "w": begin
          fields = $sscanf(line, "%s %d %d %s", keyword, a, b, token);
          if (fields != 4 || seg_length.size() == first || a <= last_cycle
              || a >= seg_length[$] || b < 0 || b > 15 || !is_hex(token, 8))
            bench_fail($sformatf("%s line %0d: bad w line", path, line_number));
          word_seg.push_back(seg_length.size() - 1);
          word_cycle.push_back(a);
          word_tag.push_back(4'(b));
          word_data.push_back(token.atohex());
          last_cycle = a;
        end
        // word offered from edge a of a reset's assertion, never in the first reset, before which
        // in_ready is unknown
        "q": begin
          fields = $sscanf(line, "%s %d %d %s", keyword, a, b, token);
          if (fields != 4 || seg_length.size() == first || seg_length.size() < 2 || a < 0
              || a >= seg_reset[$] || b < 0 || b > 15
              || !is_hex(token, 8)
              || (reset_word_seg.size() > 0 && reset_word_seg[$] == seg_length.size() - 1
                  && reset_word_edge[$] > a))
            bench_fail($sformatf("%s line %0d: bad q line", path, line_number));
          reset_word_seg.push_back(seg_length.size() - 1);
          reset_word_edge.push_back(a);
          reset_word_tag.push_back(4'(b));
          reset_word_data.push_back(token.atohex());
        end
        "k": begin
          fields = $sscanf(line, "%s %d %d", keyword, a, b);
          if (fields != 3 || seg_length.size() == first || a < 0 || a >= seg_length[$]
              || (b != 0 && b != 1)
              || (ready_seg.size() > 0 && ready_seg[$] == seg_length.size() - 1
                  && ready_cycle[$] >= a))
            bench_fail($sformatf("%s line %0d: bad k line", path, line_number));
          ready_seg.push_back(seg_length.size() - 1);
          ready_cycle.push_back(a);
          ready_level.push_back(b[0]);
        end
        // release phase of rst_n in the reset before this segment
        "release": begin
          fields = $sscanf(line, "%s %s", keyword, token);
          if (fields != 2 || seg_length.size() == first || seg_release[$] != ""
              || !(token == "early" || token == "mid" || token == "late"))
            bench_fail($sformatf("%s line %0d: bad release line", path, line_number));
          seg_release[$] = token;
        end
        // rsp_ready in the reset before this segment, high from the given edge of the assertion on or low up
        // to count 0 (none)
        "reset_ready": begin
          fields = $sscanf(line, "%s %s", keyword, token);
          if (fields != 2 || seg_length.size() == first || seg_length.size() < 2 || seg_ready_given[$]
              || !(token == "none" || is_decimal(token)))
            bench_fail($sformatf("%s line %0d: bad reset_ready line", path, line_number));
          seg_ready_given[$] = 1'b1;
          seg_ready_edge[$] = token == "none" ? -1 : token.atoi();
        end
        "lat": begin
          fields = $sscanf(line, "%s %s %d %d %d", keyword, label, a, b, c);
          // the window must leave room for the offset search on both sides
          if (fields != 5 || seg_length.size() == first || b < LAT_SEARCH || c <= b
              || c > seg_length[$] - LAT_SEARCH)
            bench_fail($sformatf("%s line %0d: bad lat line", path, line_number));
          lat_seg.push_back(seg_length.size() - 1);
          lat_label.push_back(label);
          lat_value.push_back(a);
          lat_start.push_back(b);
          lat_end.push_back(c);
        end
        "fig": begin
          fields = $sscanf(line, "%s %d %d", keyword, a, b);
          if (fields != 3 || seg_length.size() == first || a < 0 || b - a < 30720
              || b > seg_length[$])
            bench_fail($sformatf("%s line %0d: bad fig line", path, line_number));
          if (fig_seg >= 0)
            bench_fail($sformatf("%s line %0d: second fig line in the run, after %s", path, line_number,
                                 seg_label(fig_seg)));
          fig_seg = seg_length.size() - 1;
          fig_start = a;
          fig_end = b;
        end
        default:
          bench_fail($sformatf("%s line %0d: unknown line '%s'", path, line_number, keyword));
      endcase
    end
    $fclose(fd);
    if (seg_length.size() == first) bench_fail({path, ": no segment"});
    if (channels != SCQAM_CHANNELS)
      bench_fail($sformatf("%s: made for %0d SC-QAM channels, the design under test has %0d", path, channels,
                           SCQAM_CHANNELS));
  endtask

  // segment numbers count from the set's first segment
  task automatic load_dac(input string name, input int first);
    int    fd;
    string path;
    string line;
    string token;
    int    line_number = 0;
    int    count = seg_length.size() - first;
    int    segment = -1;
    int    index;

    open_case(name, "dac", fd, path);
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (skip_line(line)) continue;
      token = first_token(line);
      if (token == "seg") begin
        if (segment >= 0
            && dac_expected.size() - seg_dac_first[first + segment] != seg_length[first + segment])
          bench_fail($sformatf("%s: segment %0d has %0d values for %0d cycles", path, segment,
                               dac_expected.size() - seg_dac_first[first + segment],
                               seg_length[first + segment]));
        if ($sscanf(line, "%s %d", token, index) != 2 || index != segment + 1 || index >= count)
          bench_fail($sformatf("%s line %0d: bad seg line", path, line_number));
        segment = index;
        seg_dac_first.push_back(dac_expected.size());
      end else begin
        if (segment < 0 || !is_hex(token, 4) || token.atohex() > 'h3fff)
          bench_fail($sformatf("%s line %0d: bad value '%s'", path, line_number, token));
        dac_expected.push_back(14'(token.atohex()));
      end
    end
    $fclose(fd);
    if (segment != count - 1)
      bench_fail($sformatf("%s: %0d segments for %0d in the stimulus", path, segment + 1, count));
    if (dac_expected.size() - seg_dac_first[first + segment] != seg_length[first + segment])
      bench_fail($sformatf("%s: segment %0d has %0d values for %0d cycles", path, segment,
                           dac_expected.size() - seg_dac_first[first + segment],
                           seg_length[first + segment]));
  endtask

  task automatic load_rsp(input string name, input int first);
    int    fd;
    string path;
    string line;
    string token;
    int    line_number = 0;
    int    count = seg_length.size() - first;
    int    segment = -1;
    int    index;

    open_case(name, "rsp", fd, path);
    while ($fgets(line, fd) > 0) begin
      line_number++;
      if (skip_line(line)) continue;
      token = first_token(line);
      if (token == "seg") begin
        if ($sscanf(line, "%s %d", token, index) != 2 || index != segment + 1 || index >= count)
          bench_fail($sformatf("%s line %0d: bad seg line", path, line_number));
        segment = index;
        seg_rsp_first.push_back(rsp_expected.size());
        seg_rsp_count.push_back(0);
      end else begin
        if (segment < 0 || !is_hex(token, 8))
          bench_fail($sformatf("%s line %0d: bad word '%s'", path, line_number, token));
        rsp_expected.push_back(token.atohex());
        seg_rsp_count[first + segment]++;
      end
    end
    $fclose(fd);
    if (segment != count - 1)
      bench_fail($sformatf("%s: %0d segments for %0d in the stimulus", path, segment + 1, count));
  endtask

  // +test takes one vector set or a comma-separated list of them
  task automatic split_test_list();
    int start = 0;
    string name;

    for (int i = 0; i <= test_list.len(); i++)
      if (i == test_list.len() || test_list[i] == ",") begin
        name = test_list.substr(start, i - 1);
        if (name == "") bench_fail($sformatf("+test=%s: empty vector set name", test_list));
        foreach (set_name[j])
          if (set_name[j] == name) bench_fail($sformatf("+test=%s: %s given twice", test_list, name));
        set_name.push_back(name);
        start = i + 1;
      end
  endtask

  // watchdog
  initial begin
    wait (watchdog_cycles > 0);
    #(watchdog_cycles * period_ns);
    bench_fail($sformatf("watchdog after %0d cycles", watchdog_cycles));
  end

  // in_tag and in_data carry a changing pattern while in_valid is low, so that a block that
  // takes them without a valid word fails the run
  bit [31:0] idle_pattern = 32'h1;

  task automatic drive_idle();
    idle_pattern = {idle_pattern[30:0], idle_pattern[31] ^ idle_pattern[21] ^ idle_pattern[1]
                    ^ idle_pattern[0]};
    in_valid = 1'b0;
    in_tag = idle_pattern[31:28];
    in_data = idle_pattern;
  endtask

  function automatic void check_known();
    if (!check_unknown) return;
    if ($isunknown(in_ready)) report("in_ready unknown");
    if ($isunknown(rsp_valid)) report("rsp_valid unknown");
    if ($isunknown(rsp_data)) report($sformatf("rsp_data unknown (%h)", rsp_data));
    if ($isunknown(dac_data)) report($sformatf("dac_data unknown (%h)", dac_data));
  endfunction

  function automatic void check_quiet(input string what);
    if (in_ready !== 1'b0) report($sformatf("in_ready %b %s", in_ready, what));
    if (rsp_valid !== 1'b0) report($sformatf("rsp_valid %b %s", rsp_valid, what));
    if (dac_data !== '0) report($sformatf("dac_data %h %s", dac_data, what));
  endfunction

  // words offered in reset come first, each held from its edge until taken, and a segment whose first
  // word is due in count 0 holds it valid from reset edge 3, after which in_ready must be low, to the end
  // of the sweep, as a source stalled by the reset would
  task automatic drive_reset_input(input bit hold, input int word_index, input int edge_number,
                                   input int reset_index, input int reset_end, output bit offered);
    offered = reset_index < reset_end && reset_word_edge[reset_index] <= edge_number;
    if (offered) begin
      in_valid = 1'b1;
      in_tag = reset_word_tag[reset_index];
      in_data = reset_word_data[reset_index];
    end else if (hold) begin
      in_valid = 1'b1;
      in_tag = word_tag[word_index];
      in_data = word_data[word_index];
    end else begin
      drive_idle();
    end
  endtask

  // edges are counted from the assertion, and those after the release are also named from it
  function automatic string edge_name(input int s, input int edge_number);
    if (edge_number < seg_reset[s]) return $sformatf("edge %0d of the assertion", edge_number);
    return $sformatf("edge %0d of the release (%0d of the assertion)", edge_number - seg_reset[s], edge_number);
  endfunction

  // a word offered at the edge just passed was taken if in_ready was high before that edge, which it is
  // up to edge 2 of the assertion and never after
  task automatic take_reset_word(input int s, input int edge_number, input bit offered, input logic ready,
                                 input int reset_first, inout int reset_index);
    if (!offered) return;
    if (ready === 1'b1) begin
      $display("%s: word %0d offered in reset taken at %s", seg_label(s), reset_index - reset_first,
               edge_name(s, edge_number));
      if (edge_number > LAST_TAKE_EDGE)
        report($sformatf("word taken at %s, with the input logic in reset", edge_name(s, edge_number)));
      reset_index++;
    end else if (edge_number <= LAST_TAKE_EDGE) begin
      report($sformatf("word offered at %s not taken (in_ready %b)", edge_name(s, edge_number), ready));
    end
  endtask

  // answer words left by a segment
  int          answer_seg = -1;
  int          answer_taken = 0;
  logic        answer_valid;
  logic [31:0] answer_data;

  // an answer word offered before the edge just passed was taken if rsp_ready was high there, and words taken
  // up to edge 3 of the assertion continue the answers of the segment before the reset
  task automatic take_reset_answer(input int s, input int edge_number);
    int first = answer_seg >= 0 ? seg_rsp_first[answer_seg] : 0;
    int count = answer_seg >= 0 ? seg_rsp_count[answer_seg] : 0;

    if (answer_valid === 1'b1 && rsp_ready) begin
      $display("%s: answer word %h taken at %s", seg_label(s), answer_data, edge_name(s, edge_number));
      if (edge_number > RESET_EDGE)
        report($sformatf("answer word %h taken at %s, after the internal reset", answer_data,
                         edge_name(s, edge_number)));
      // before the run's first reset has acted the block holds its power-up state, which no check judges
      else if (answer_seg < 0)
        ;
      else if (answer_taken >= count)
        report($sformatf("extra response %h of %s at %s", answer_data, seg_label(answer_seg),
                         edge_name(s, edge_number)));
      else if (answer_data !== rsp_expected[first + answer_taken])
        report($sformatf("response %0d of %s is %h at %s, expected %h", answer_taken, seg_label(answer_seg),
                         answer_data, edge_name(s, edge_number), rsp_expected[first + answer_taken]));
      answer_taken++;
    end
    if (edge_number == RESET_EDGE && seg_ready_given[s] && answer_taken < count)
      report($sformatf("%0d of %0d responses of %s received by edge %0d of the assertion", answer_taken, count,
                       seg_label(answer_seg), RESET_EDGE));

    rsp_ready = seg_ready_edge[s] >= 0 && edge_number + 1 >= seg_ready_edge[s];
    answer_valid = rsp_valid;
    answer_data = rsp_data;
  endtask

  // reset, with rst_n asserted half a period before a rising edge and released 1 ps after one (early), half a
  // period before one (mid) or 1 ps before one (late)
  task automatic run_reset(input int s, input int word_index, inout int reset_index);
    bit    hold = word_index < word_seg.size() && word_seg[word_index] == s
                  && word_cycle[word_index] == 0;
    string held = hold ? " with a word held" : "";
    int    reset_first = reset_index;
    int    reset_end = reset_index;
    bit    offered;
    logic  ready_before;

    while (reset_end < reset_word_seg.size() && reset_word_seg[reset_end] == s) reset_end++;

    if (s > 0) @(negedge clk);
    current_phase = "reset";
    rst_n = 1'b0;
    rsp_ready = seg_ready_edge[s] == 0;
    answer_valid = rsp_valid;
    answer_data = rsp_data;
    fb_data = '0;
    drive_reset_input(1'b0, word_index, 0, reset_index, reset_end, offered);
    ready_before = in_ready;

    // edge k after rst_n is sampled low
    for (int k = 0; k < seg_reset[s]; k++) begin
      if (k == seg_reset[s] - 1 && seg_release[s] == "early") begin
        @(posedge clk);
        #1ps rst_n = 1'b1;
      end
      @(negedge clk);
      current_cycle = k;
      take_reset_answer(s, k);
      take_reset_word(s, k, offered, ready_before, reset_first, reset_index);
      if (k >= RESET_EDGE) begin
        check_unknown = 1'b1;
        check_known();
        check_quiet({"in reset", held});
      end
      drive_reset_input(hold && k >= RESET_EDGE, word_index, k + 1, reset_index, reset_end, offered);
      ready_before = in_ready;
    end
    if (seg_release[s] == "late") #(period_ns / 2.0 - 0.001);
    rst_n = 1'b1;

    // edge j after rst_n is sampled high, internal reset held up to edge 2, and a reset of fewer than 3
    // cycles still acts at edge 3 of its assertion
    current_phase = "release";
    for (int j = 0; j < SWEEP_EDGE; j++) begin
      @(negedge clk);
      current_cycle = j;
      take_reset_answer(s, seg_reset[s] + j);
      take_reset_word(s, seg_reset[s] + j, offered, ready_before, reset_first, reset_index);
      if (seg_reset[s] + j >= RESET_EDGE) begin
        check_unknown = 1'b1;
        check_known();
        check_quiet({j < RESET_EDGE ? "in reset" : "during the memory sweep", held});
      end
      drive_reset_input(hold && seg_reset[s] + j >= RESET_EDGE, word_index, seg_reset[s], reset_index,
                        reset_end, offered);
      ready_before = in_ready;
    end
    rsp_ready = 1'b1;

    // words not taken are offered from count 0 on, one a cycle
    for (int i = reset_index; i < reset_end; i++) begin
      carried_tag.push_back(reset_word_tag[i]);
      carried_data.push_back(reset_word_data[i]);
    end
    reset_index = reset_end;
  endtask

  task automatic run_segment(input int s, inout int word_index, inout int ready_index);
    int        length = seg_length[s];
    int        delay = seg_fb_delay[s];
    int        dac_first = seg_dac_first[s];
    int        rsp_first = seg_rsp_first[s];
    int        rsp_count = seg_rsp_count[s];
    int        rsp_taken = 0;
    int        words = 0;
    int        dac_mismatches = 0;
    int        fig_matches = 0;
    int        fig_words = 0;
    bit        in_fig;
    bit        stalled = 1'b0;
    logic [31:0] stalled_data;
    logic [13:0] expected;
    logic [13:0] dac_seen[];

    dac_seen = new[length];
    current_phase = "run";

    for (int t = 0; t < length; t++) begin
      @(negedge clk);
      current_cycle = t;
      check_known();
      dac_seen[t] = dac_data;

      // count 0 is the cycle after the 260th edge, and in_ready stays high from then on
      if (in_ready !== 1'b1)
        report(t == 0 ? $sformatf("in_ready %b after edge %0d of the release", in_ready,
                                  SWEEP_EDGE)
                      : $sformatf("in_ready %b", in_ready));

      // dac stream
      expected = dac_expected[dac_first + t];
      in_fig = s == fig_seg && t >= fig_start && t < fig_end;
      if (in_fig) begin
        if (dac_data === expected) fig_matches++;
      end else if (dac_data !== expected) begin
        dac_mismatches++;
        report($sformatf("dac_data %h expected %h", dac_data, expected));
      end

      // response stream holds while stalled
      if (stalled && (rsp_valid !== 1'b1 || rsp_data !== stalled_data))
        report($sformatf("response changed while rsp_ready low: valid %b data %h, was %h",
                         rsp_valid, rsp_data, stalled_data));

      while (ready_index < ready_seg.size() && ready_seg[ready_index] == s
             && ready_cycle[ready_index] == t) begin
        rsp_ready = ready_level[ready_index];
        ready_index++;
      end

      if (rsp_valid === 1'b1 && rsp_ready) begin
        if (rsp_taken >= rsp_count)
          report($sformatf("extra response %h", rsp_data));
        else if (rsp_data !== rsp_expected[rsp_first + rsp_taken])
          report($sformatf("response %0d is %h, expected %h", rsp_taken, rsp_data,
                           rsp_expected[rsp_first + rsp_taken]));
        rsp_taken++;
      end
      stalled = rsp_valid === 1'b1 && !rsp_ready;
      stalled_data = rsp_data;

      // input word for this cycle, after the words held over the reset
      if (carried_tag.size() > 0) begin
        if (word_index < word_seg.size() && word_seg[word_index] == s && word_cycle[word_index] == t) begin
          report("word scheduled in a cycle that a word held over the reset takes");
          word_index++;
        end
        in_valid = 1'b1;
        in_tag = carried_tag.pop_front();
        in_data = carried_data.pop_front();
        words++;
      end else if (word_index < word_seg.size() && word_seg[word_index] == s
          && word_cycle[word_index] == t) begin
        if (in_ready !== 1'b1)
          report($sformatf("word offered while in_ready is %b", in_ready));
        in_valid = 1'b1;
        in_tag = word_tag[word_index];
        in_data = word_data[word_index];
        word_index++;
        words++;
        if (in_fig) fig_words++;
      end else begin
        drive_idle();
      end

      // feedback loop from the dac port
      if (delay > 0 && t >= delay) fb_data = dac_seen[t - delay][13:2];
      else fb_data = '0;
    end

    current_phase = "end";
    current_cycle = length;
    // answers left for a reset with a reset_ready line are counted at its edge 3
    answer_seg = s;
    answer_taken = rsp_taken;
    if (rsp_taken < rsp_count && !(s + 1 < seg_length.size() && seg_ready_given[s + 1]))
      report($sformatf("%0d of %0d responses received", rsp_taken, rsp_count));

    // latency windows
    for (int i = 0; i < lat_seg.size(); i++) begin
      bit matched[2 * LAT_SEARCH + 1];
      int found = 0;
      bit any = 1'b0;
      if (lat_seg[i] != s) continue;
      for (int offset = -LAT_SEARCH; offset <= LAT_SEARCH; offset++) begin
        matched[offset + LAT_SEARCH] = 1'b1;
        for (int t = lat_start[i]; t < lat_end[i]; t++)
          if (dac_seen[t] !== dac_expected[dac_first + t + offset]) begin
            matched[offset + LAT_SEARCH] = 1'b0;
            break;
          end
      end
      // report the match nearest to offset 0
      for (int distance = 0; distance <= LAT_SEARCH && !any; distance++)
        for (int sign = -1; sign <= 1; sign += 2)
          if (!any && matched[sign * distance + LAT_SEARCH]) begin
            any = 1'b1;
            found = sign * distance;
          end
      // dac_data matching the expected stream at +offset came offset cycles early
      if (any) $display("latency %s %0d", lat_label[i], lat_value[i] - found);
      else $display("latency %s none", lat_label[i]);
      if (!any || found != 0)
        report($sformatf("latency %s does not match %0d within +-%0d cycles", lat_label[i],
                         lat_value[i], LAT_SEARCH));
      else if (matched[LAT_SEARCH - 1] || matched[LAT_SEARCH + 1])
        report($sformatf("latency %s window also matches at offset %s", lat_label[i],
                         matched[LAT_SEARCH - 1] ? "-1" : "+1"));
    end

    // figure
    if (s == fig_seg) begin
      real share = real'(fig_matches) / real'(fig_end - fig_start);
      $display("stream load %0.4f words per cycle, %0d words in the %0d cycles of the window",
               real'(fig_words) / real'(fig_end - fig_start), fig_words, fig_end - fig_start);
      $display("FIGURE dac_samples_per_cycle %0.6f", share);
      if (fig_matches != fig_end - fig_start)
        report($sformatf("dac_samples_per_cycle %0.6f, %0d of %0d cycles wrong", share,
                         fig_end - fig_start - fig_matches, fig_end - fig_start));
    end

    $display("%s: reset %0d, %0d cycles, %0d words, %0d/%0d responses, %0d dac mismatches, %0d failures",
             seg_label(s), seg_reset[s], length, words, rsp_taken, rsp_count, dac_mismatches, seg_errors);
  endtask

  // main sequence
  initial begin
    automatic int word_index = 0;
    automatic int reset_index = 0;
    automatic int ready_index = 0;
    automatic int total = 0;

    if (!$value$plusargs("period_ns=%f", period_ns))
      $display("no +period_ns given, using %0.4f ns", period_ns);
    clock_on = 1'b1;
    if (!$value$plusargs("test=%s", test_list)) bench_fail("no +test given");
    void'($value$plusargs("case_dir=%s", case_dir));
    split_test_list();

    // the dac and rsp files of a set are checked against its own stimulus, so each set is read whole
    // before the next
    foreach (set_name[i]) begin
      set_first_seg.push_back(seg_length.size());
      load_stim(i);
      load_dac(set_name[i], set_first_seg[i]);
      load_rsp(set_name[i], set_first_seg[i]);
    end
    foreach (seg_length[s]) total += seg_reset[s] + SWEEP_EDGE + seg_length[s] + 1;
    watchdog_cycles = total + 1000;
    $display("test %s: %0d segments, %0d cycles", test_list, seg_length.size(), total);
    foreach (set_name[i])
      $display("set %s: segments %0d to %0d", set_name[i], set_first_seg[i],
               (i + 1 < set_name.size() ? set_first_seg[i + 1] : seg_length.size()) - 1);

    for (int s = 0; s < seg_length.size(); s++) begin
      current_seg = s;
      seg_errors = 0;
      run_reset(s, word_index, reset_index);
      run_segment(s, word_index, ready_index);
      if (error_count > 0) bench_fail(first_error);
    end

    $display("BENCH PASS");
    $finish;
  end

endmodule
