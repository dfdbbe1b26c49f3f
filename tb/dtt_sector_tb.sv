`timescale 1ns/1ps

module dtt_sector_tb;

  localparam int MAX_LINES = 32768;
  localparam int MAX_CROSSINGS = 1024;
  localparam int MAX_EVENTS = 4096;
  localparam int MATCH_WINDOW = 12;
  localparam int ERROR_LIMIT = 100;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int RESET_CYCLES = 80;
  localparam int POLL_LIMIT = 400;

  // outputs matched against the crossing list
  localparam int EAST_OUT = 0;
  localparam int WEST_OUT = 1;
  localparam int DECISION = 2;

  // event kinds
  localparam int EV_WRITE = 1;
  localparam int EV_READ = 2;
  localparam int EV_COMMIT = 3;
  localparam int EV_RST = 4;
  localparam int EV_PRESET = 5;
  localparam int EV_ERROR_ACCESS = 6;
  localparam int EV_WAIT_WRITE = 7;
  localparam int EV_COMMIT_SET = 8;
  localparam int EV_BOTH = 9;
  localparam int EV_SPLIT = 10;

  // registers
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_COMMIT = 12'h004;
  localparam logic [11:0] ADDR_STAT_XINGS = 12'h008;
  localparam logic [11:0] ADDR_STAT_ERRORS = 12'h00C;
  localparam logic [11:0] ADDR_CONFIG = 12'h010;
  localparam int CONFIG_REGS = 20;

  localparam logic [31:0] RESET_VALUES [CONFIG_REGS] = '{
    32'h1000, 32'h4000, 32'h7FF0, 32'h0080, 32'h1000, 32'h2000, 32'h3000, 32'h004000, 32'h3FFFFF, 32'h010,
    32'h040, 32'h01, 32'h020, 32'h020, 32'h020, 32'h020, 32'h020, 32'h020, 32'h020, 32'h020};

  // apb master status
  localparam int APB_DONE = 0;
  localparam int APB_ABORTED = 1;
  localparam int APB_TIMED_OUT = 2;

  // configuration sets
  localparam int SET_A = 0;
  localparam int SET_B = 1;
  localparam int SET_NONE = -1;
  localparam logic [63:0] CHANGED = 64'h1 << 40;

  // clocks
  real clk_period = 0.756;
  real pclk_period = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", clk_period)) begin
      $display("clk period %0.3f ns", clk_period);
    end
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // pclk starts at an odd offset and its period is no multiple of the clk
  // period, so the phase between the domains moves through the run
  initial begin
    #3.371;
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  // design under test
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         trk_bx_start = 1'b0;
  logic [3:0]   trk_valid = '0;
  logic [95:0]  trk_word [4] = '{default: '0};
  logic         halo_w_in_valid = 1'b0;
  logic [111:0] halo_w_in_data = '0;
  logic         halo_e_in_valid = 1'b0;
  logic [111:0] halo_e_in_data = '0;
  logic         halo_w_out_valid;
  logic [111:0] halo_w_out_data;
  logic         halo_e_out_valid;
  logic [111:0] halo_e_out_data;
  logic         dec_valid;
  logic [63:0]  dec_word;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  dtt_sector dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .pclk             (pclk),
    .presetn          (presetn),
    .trk_bx_start     (trk_bx_start),
    .trk_l0_valid     (trk_valid[0]),
    .trk_l0_word      (trk_word[0]),
    .trk_l1_valid     (trk_valid[1]),
    .trk_l1_word      (trk_word[1]),
    .trk_l2_valid     (trk_valid[2]),
    .trk_l2_word      (trk_word[2]),
    .trk_l3_valid     (trk_valid[3]),
    .trk_l3_word      (trk_word[3]),
    .halo_w_in_valid  (halo_w_in_valid),
    .halo_w_in_data   (halo_w_in_data),
    .halo_w_out_valid (halo_w_out_valid),
    .halo_w_out_data  (halo_w_out_data),
    .halo_e_in_valid  (halo_e_in_valid),
    .halo_e_in_data   (halo_e_in_data),
    .halo_e_out_valid (halo_e_out_valid),
    .halo_e_out_data  (halo_e_out_data),
    .dec_valid        (dec_valid),
    .dec_word         (dec_word),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  apb_master u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  // case files
  string test_name = "";
  string case_dir = "";
  logic [31:0]  meta [4];
  logic [31:0]  config_words [2 * CONFIG_REGS];
  logic [391:0] stim [MAX_LINES];
  logic [231:0] halo_in [MAX_CROSSINGS];
  logic [127:0] expected_dec [MAX_CROSSINGS];
  logic [447:0] expected_halo [MAX_CROSSINGS];
  logic [63:0]  timing [MAX_CROSSINGS];
  logic [111:0] events [MAX_EVENTS];
  int stim_lines = 0;
  int crossings = 0;
  int event_count = 0;
  bit print_pair_tests = 1'b0;

  // results
  int error_count = 0;
  int max_latency = 0;
  int min_pair_tests = -1;
  int decisions_checked = 0;
  int halo_words_checked = 0;
  int operations_checked = 0;
  bit finished = 1'b0;

  // run state
  int cycle = -1;
  bit run_active = 1'b0;
  bit run_done = 1'b0;
  int end_cycle = 0;
  int next_event = 0;
  int rst_release_cycle = -1;
  int rst_low_edges = 0;
  int preset_low_edges = 0;
  bit clk_reset_seen = 1'b0;
  bit pclk_reset_seen = 1'b0;
  bit split_pending = 1'b0;
  int split_rst_length = 0;
  int split_preset_length = 0;

  // crossings
  bit           seen [3][MAX_CROSSINGS];
  int           missing_pointer [3] = '{0, 0, 0};
  logic [111:0] seen_east [MAX_CROSSINGS];
  logic [111:0] seen_west [MAX_CROSSINGS];
  bit           decision_lost [MAX_CROSSINGS];

  // configuration sets
  int current_set = SET_A;
  int due_set = SET_NONE;
  int last_committed = SET_A;
  bit due_optional = 1'b0;

  // apb operations of the events
  int          op_kind [MAX_EVENTS];
  logic [11:0] op_addr [MAX_EVENTS];
  logic [31:0] op_data [MAX_EVENTS];
  logic [31:0] op_expect [MAX_EVENTS];
  realtime     op_due [MAX_EVENTS];
  int          op_cycle [MAX_EVENTS];
  int          op_head = 0;
  int          op_tail = 0;
  bit          apb_busy = 1'b0;

  // presetn pulses of the events
  realtime preset_due [MAX_EVENTS];
  int      preset_length [MAX_EVENTS];
  int      preset_head = 0;
  int      preset_tail = 0;
  int      preset_remaining = 0;

  task automatic fail(string message);
    error_count++;
    $display("ERROR at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (error_count >= ERROR_LIMIT) begin
      $display("error limit of %0d reached", ERROR_LIMIT);
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("%0d decision words, %0d halo words and %0d APB events checked", decisions_checked, halo_words_checked,
             operations_checked);
    $display("FIGURE decision_latency %0d", max_latency);
    if (print_pair_tests) begin
      $display("FIGURE pair_tests_per_crossing %0d", min_pair_tests < 0 ? 0 : min_pair_tests);
    end
    $display("%0d errors", error_count);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // decision word and halo word fields
  function automatic string describe_word(logic [63:0] word);
    string text;
    text = $sformatf("number %0d fire %02h max %0d pass %0d vertex %0d frame_err %0d",
                     word[7:0], word[15:8], word[25:16], word[33:26], word[34], word[35]);
    return {text, $sformatf(" halo_w_miss %0d halo_e_miss %0d overflow %0d untested %0d changed %0d candidates %0d tests %0d",
                            word[36], word[37], word[38], word[39], word[40], word[48:41], word[57:49])};
  endfunction

  function automatic string field_differences(logic [63:0] expected, logic [63:0] actual);
    string names [14];
    int low [14];
    int high [14];
    string text;
    names = '{"number", "fire", "max", "pass", "vertex", "frame_err", "halo_w_miss", "halo_e_miss",
              "overflow", "untested", "changed", "candidates", "tests", "spare"};
    low = '{0, 8, 16, 26, 34, 35, 36, 37, 38, 39, 40, 41, 49, 58};
    high = '{7, 15, 25, 33, 34, 35, 36, 37, 38, 39, 40, 48, 57, 63};
    text = "";
    for (int f = 0; f < 14; f++) begin
      logic [63:0] mask;
      longint unsigned e;
      longint unsigned a;
      mask = (64'h1 << (high[f] - low[f] + 1)) - 64'h1;
      e = (expected >> low[f]) & mask;
      a = (actual >> low[f]) & mask;
      if (e != a) begin
        text = {text, $sformatf(" %s expected %0d seen %0d;", names[f], e, a)};
      end
    end
    return text;
  endfunction

  function automatic string halo_differences(logic [111:0] expected, logic [111:0] actual);
    string text;
    text = "";
    for (int half = 0; half < 2; half++) begin
      for (int f = 0; f < 8; f++) begin
        logic [6:0] e;
        logic [6:0] a;
        e = expected[56 * half + 7 * f +: 7];
        a = actual[56 * half + 7 * f +: 7];
        if (e != a) begin
          text = {text, $sformatf(" %s bin field %0d expected %0d seen %0d;", half == 0 ? "lower" : "upper", f, e, a)};
        end
      end
    end
    return text;
  endfunction

  // expectations of a crossing
  function automatic int frame_end(int index);
    return int'(timing[index][63:32]);
  endfunction

  function automatic int expected_cycle(int kind, int index);
    case (kind)
      EAST_OUT: return frame_end(index) + 9;
      WEST_OUT: return frame_end(index) + 10;
      default: return frame_end(index) + 16 + int'(timing[index][7:0]);
    endcase
  endfunction

  function automatic string output_name(int kind);
    case (kind)
      EAST_OUT: return "halo_e_out_valid";
      WEST_OUT: return "halo_w_out_valid";
      default: return "dec_valid";
    endcase
  endfunction

  function automatic string crossing_name(int index);
    return $sformatf("crossing %0d (number %0d, E at cycle %0d)", index, expected_dec[index][71:64], frame_end(index));
  endfunction

  function automatic logic [63:0] decision_of(int index, int set);
    return set == SET_A ? expected_dec[index][127:64] : expected_dec[index][63:0];
  endfunction

  function automatic logic [111:0] east_of(int index, int set);
    return set == SET_A ? expected_halo[index][447:336] : expected_halo[index][223:112];
  endfunction

  function automatic logic [111:0] west_of(int index, int set);
    return set == SET_A ? expected_halo[index][335:224] : expected_halo[index][111:0];
  endfunction

  function automatic string set_name(int set);
    case (set)
      SET_A: return "A";
      SET_B: return "B";
      default: return "none";
    endcase
  endfunction

  // case loading
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      return 1'b0;
    end
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic load_case(output bit ok);
    string names [8];
    ok = 1'b0;
    names = '{"meta", "cfg", "stim", "halo", "dec", "haloout", "timing", "events"};
    foreach (names[i]) begin
      if (!file_exists({case_dir, names[i], ".hex"})) begin
        fail({"missing case file ", case_dir, names[i], ".hex"});
        return;
      end
    end

    meta = '{default: '0};
    $readmemh({case_dir, "meta.hex"}, meta);
    stim_lines = int'(meta[0]);
    crossings = int'(meta[1]);
    event_count = int'(meta[2]);
    print_pair_tests = meta[3][0];
    if (stim_lines < 1 || stim_lines > MAX_LINES || crossings > MAX_CROSSINGS || event_count > MAX_EVENTS) begin
      fail($sformatf("case sizes out of range: %0d stim lines, %0d crossings, %0d events", stim_lines, crossings, event_count));
      return;
    end

    $readmemh({case_dir, "cfg.hex"}, config_words);
    $readmemh({case_dir, "stim.hex"}, stim, 0, stim_lines - 1);
    if (crossings > 0) begin
      $readmemh({case_dir, "halo.hex"}, halo_in, 0, crossings - 1);
      $readmemh({case_dir, "dec.hex"}, expected_dec, 0, crossings - 1);
      $readmemh({case_dir, "haloout.hex"}, expected_halo, 0, crossings - 1);
      $readmemh({case_dir, "timing.hex"}, timing, 0, crossings - 1);
    end
    if (event_count > 0) begin
      $readmemh({case_dir, "events.hex"}, events, 0, event_count - 1);
    end

    // frames end in order and events come in cycle order
    for (int i = 1; i < crossings; i++) begin
      if (frame_end(i) <= frame_end(i - 1)) begin
        fail($sformatf("timing.hex is not in frame order at line %0d", i));
        return;
      end
    end
    for (int i = 1; i < event_count; i++) begin
      if (events[i][111:80] < events[i - 1][111:80]) begin
        fail($sformatf("events.hex is not in cycle order at line %0d", i));
        return;
      end
    end

    // a crossing whose decision is lost to rst_n still sends its halo words
    for (int i = 0; i < crossings; i++) begin
      decision_lost[i] = timing[i][8];
      seen[EAST_OUT][i] = 1'b0;
      seen[WEST_OUT][i] = 1'b0;
      seen[DECISION][i] = decision_lost[i];
      seen_east[i] = '0;
      seen_west[i] = '0;
    end

    end_cycle = stim_lines;
    for (int i = 0; i < crossings; i++) begin
      for (int kind = 0; kind < 3; kind++) begin
        if (expected_cycle(kind, i) + MATCH_WINDOW + 2 > end_cycle) begin
          end_cycle = expected_cycle(kind, i) + MATCH_WINDOW + 2;
        end
      end
    end
    for (int i = 0; i < event_count; i++) begin
      int at;
      at = int'(events[i][111:80]);
      if (int'(events[i][79:72]) == EV_RST || int'(events[i][79:72]) == EV_BOTH) begin
        at = at + int'(events[i][71:40]);
      end
      if (at + 1 > end_cycle) begin
        end_cycle = at + 1;
      end
    end

    $display("case %s: %0d cycles, %0d crossings, %0d events", test_name, stim_lines, crossings, event_count);
    ok = 1'b1;
  endtask

  // apb access of the main sequence, from 1 ns after a pclk edge
  task automatic apb_access(
    input  logic        write,
    input  logic [11:0] addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata,
    output logic        error,
    output int          waits,
    output realtime     done_time
  );
    int status;
    u_apb.transfer(write, addr, wdata, rdata, error, waits, status, done_time);
    if (status != APB_DONE) begin
      fail($sformatf("APB access of 0x%03h (write %0d) did not complete, status %0d", addr, write, status));
    end
  endtask

  task automatic poll_commit(input realtime deadline, output bit ok);
    logic [31:0] rdata;
    logic error;
    int waits;
    realtime done_time;
    bit late_reported;
    late_reported = 1'b0;
    ok = 1'b0;
    for (int poll = 0; poll < POLL_LIMIT; poll++) begin
      apb_access(1'b0, ADDR_COMMIT, '0, rdata, error, waits, done_time);
      if (error) begin
        fail("COMMIT read answered with apb_pslverr");
      end
      if (rdata[1] && !rdata[0]) begin
        $display("COMMIT ready and idle at %0.3f ns", done_time);
        ok = 1'b1;
        return;
      end
      if (!rdata[1] && done_time > deadline && !late_reported) begin
        fail($sformatf("COMMIT ready still 0 at %0.3f ns, bound %0.3f ns", done_time, deadline));
        late_reported = 1'b1;
      end
    end
    fail($sformatf("COMMIT not ready and idle after %0d reads, last read 0x%08h", POLL_LIMIT, rdata));
  endtask

  // reset, register check and configuration A
  task automatic reset_and_configure(output bit ok);
    logic [31:0] rdata;
    logic error;
    int waits;
    realtime done_time;
    realtime release_time;
    realtime deadline;
    bit ready;
    ok = 1'b0;

    // both resets, asserted after time 0 so that the synchronizers see an edge
    #1;
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    while (preset_low_edges < 5) @(posedge pclk);
    @(posedge pclk);
    #0.5;
    presetn = 1'b1;
    @(posedge clk);
    #(clk_period / 4.0);
    rst_n = 1'b1;
    release_time = $realtime;
    $display("resets released at %0.3f ns", release_time);

    // the bound holds on the clk side, and the read of COMMIT comes back
    // through a synchronizer and the read register, so three pclk cycles
    // are allowed on top
    deadline = release_time + RESET_CYCLES * clk_period + 8 * pclk_period;
    @(posedge pclk);
    #1;
    poll_commit(deadline, ready);
    if (!ready) return;

    // identification and reset values
    apb_access(1'b0, ADDR_ID, '0, rdata, error, waits, done_time);
    if (error || rdata[31:16] != 16'h4454 || rdata[7:0] != 8'h01 || rdata[15:8] < 3 || rdata[15:8] > 10) begin
      fail($sformatf("ID read 0x%08h (pslverr %0d), expected 0x4454, a tester count of 3 to 10 and revision 1", rdata, error));
    end
    for (int i = 0; i < CONFIG_REGS; i++) begin
      apb_access(1'b0, ADDR_CONFIG + 12'(4 * i), '0, rdata, error, waits, done_time);
      if (error || rdata != RESET_VALUES[i]) begin
        fail($sformatf("reset value of 0x%03h: expected 0x%08h seen 0x%08h (pslverr %0d)",
                       ADDR_CONFIG + 12'(4 * i), RESET_VALUES[i], rdata, error));
      end
    end
    apb_access(1'b0, ADDR_STAT_XINGS, '0, rdata, error, waits, done_time);
    if (error || rdata != 0) fail($sformatf("STAT_XINGS after reset: 0x%08h (pslverr %0d)", rdata, error));
    apb_access(1'b0, ADDR_STAT_ERRORS, '0, rdata, error, waits, done_time);
    if (error || rdata != 0) fail($sformatf("STAT_ERRORS after reset: 0x%08h (pslverr %0d)", rdata, error));

    // configuration A and its commit
    for (int i = 0; i < CONFIG_REGS; i++) begin
      apb_access(1'b1, ADDR_CONFIG + 12'(4 * i), config_words[i], rdata, error, waits, done_time);
      if (error || waits != 0) begin
        fail($sformatf("write of 0x%03h: pslverr %0d after %0d wait states, expected none", ADDR_CONFIG + 12'(4 * i), error, waits));
      end
    end
    apb_access(1'b1, ADDR_COMMIT, 32'h1, rdata, error, waits, done_time);
    if (error) fail("commit of configuration A answered with apb_pslverr");
    poll_commit(done_time + 1000.0, ready);
    if (!ready) return;
    ok = 1'b1;
  endtask

  // halo words of a crossing against one set, or against the sets it may use
  task automatic check_halo(int index, int set);
    if (seen[EAST_OUT][index] && seen_east[index] != east_of(index, set)) begin
      fail($sformatf("%s halo_e_out_data under set %s: expected %028h seen %028h:%s", crossing_name(index), set_name(set),
                     east_of(index, set), seen_east[index], halo_differences(east_of(index, set), seen_east[index])));
    end
    if (seen[WEST_OUT][index] && seen_west[index] != west_of(index, set)) begin
      fail($sformatf("%s halo_w_out_data under set %s: expected %028h seen %028h:%s", crossing_name(index), set_name(set),
                     west_of(index, set), seen_west[index], halo_differences(west_of(index, set), seen_west[index])));
    end
  endtask

  task automatic check_halo_any(int index, int first_set, int second_set);
    bit east_ok;
    bit west_ok;
    east_ok = !seen[EAST_OUT][index] || seen_east[index] == east_of(index, first_set)
              || (second_set != SET_NONE && seen_east[index] == east_of(index, second_set));
    west_ok = !seen[WEST_OUT][index] || seen_west[index] == west_of(index, first_set)
              || (second_set != SET_NONE && seen_west[index] == west_of(index, second_set));
    if (!east_ok) begin
      fail($sformatf("%s halo_e_out_data %028h matches neither set: A %028h, B %028h", crossing_name(index),
                     seen_east[index], east_of(index, SET_A), east_of(index, SET_B)));
    end
    if (!west_ok) begin
      fail($sformatf("%s halo_w_out_data %028h matches neither set: A %028h, B %028h", crossing_name(index),
                     seen_west[index], west_of(index, SET_A), west_of(index, SET_B)));
    end
  endtask

  // a decision word shows the due set with the changed flag set, which then
  // becomes current, or the current set with the flag as the case gives it
  task automatic check_decision(int index, logic [63:0] word);
    logic [63:0] current_word;
    logic [63:0] due_word;
    current_word = decision_of(index, current_set);
    due_word = due_set == SET_NONE ? '0 : decision_of(index, due_set) | CHANGED;

    if (due_set != SET_NONE && word == due_word) begin
      current_set = due_set;
      due_set = SET_NONE;
      check_halo(index, current_set);
      return;
    end
    if (word == current_word) begin
      check_halo(index, current_set);
      return;
    end

    if (due_set == SET_NONE) begin
      fail($sformatf("%s decision word under set %s: expected %016h seen %016h:%s", crossing_name(index),
                     set_name(current_set), current_word, word, field_differences(current_word, word)));
    end else begin
      fail($sformatf("%s decision word: seen %016h, set %s in force %016h:%s, set %s due %016h:%s", crossing_name(index),
                     word, set_name(current_set), current_word, field_differences(current_word, word),
                     set_name(due_set), due_word, field_differences(due_word, word)));
    end
    $display("  seen:        %s", describe_word(word));
    $display("  set %s:       %s", set_name(current_set), describe_word(current_word));
    if (due_set != SET_NONE) begin
      $display("  due set %s:   %s", set_name(due_set), describe_word(due_word));
    end
    check_halo_any(index, current_set, due_set);

    // follow a switch that only lacks its flag, so one fault is reported once
    if (due_set != SET_NONE && (word | CHANGED) == due_word) begin
      current_set = due_set;
      due_set = SET_NONE;
    end
  endtask

  // an output valid belongs to the crossing whose expected cycle is nearest
  function automatic int find_crossing(int kind, int at);
    int best;
    int best_distance;
    best = -1;
    best_distance = MATCH_WINDOW + 1;
    for (int i = 0; i < crossings; i++) begin
      int distance;
      distance = expected_cycle(kind, i) - at;
      if (distance < 0) distance = -distance;
      if (!seen[kind][i] && distance < best_distance) begin
        best = i;
        best_distance = distance;
      end
    end
    return best;
  endfunction

  task automatic take_output(input int kind, input logic [111:0] data, output int index);
    index = find_crossing(kind, cycle);
    if (index < 0) begin
      fail($sformatf("unexpected %s, data %028h", output_name(kind), data));
      return;
    end

    seen[kind][index] = 1'b1;
    if (kind == DECISION) begin
      decisions_checked++;
    end else begin
      halo_words_checked++;
    end
    if (cycle != expected_cycle(kind, index)) begin
      fail($sformatf("%s %s at cycle %0d, expected at cycle %0d", crossing_name(index), output_name(kind), cycle,
                     expected_cycle(kind, index)));
    end

    case (kind)
      EAST_OUT: begin
        seen_east[index] = data;
      end
      WEST_OUT: begin
        seen_west[index] = data;
        if (decision_lost[index]) check_halo_any(index, current_set, due_set);
      end
      default: begin
        if (cycle - frame_end(index) > max_latency) begin
          max_latency = cycle - frame_end(index);
        end
        if (index >= 1 && (min_pair_tests < 0 || int'(data[57:49]) < min_pair_tests)) begin
          min_pair_tests = int'(data[57:49]);
        end
        check_decision(index, data[63:0]);
      end
    endcase
  endtask

  task automatic report_missing(bit flush);
    for (int kind = 0; kind < 3; kind++) begin
      while (missing_pointer[kind] < crossings &&
             (flush || expected_cycle(kind, missing_pointer[kind]) + MATCH_WINDOW < cycle)) begin
        int index;
        index = missing_pointer[kind];
        if (!seen[kind][index]) begin
          fail($sformatf("%s: no %s, expected at cycle %0d", crossing_name(index), output_name(kind), expected_cycle(kind, index)));
          if (kind == DECISION) begin
            check_halo_any(index, current_set, due_set);
          end
        end
        missing_pointer[kind]++;
      end
    end
  endtask

  // interface rules of every clk cycle
  task automatic check_clk_outputs();
    if (rst_low_edges >= 2 && (halo_w_out_valid || halo_e_out_valid || dec_valid
                               || halo_w_out_data != 0 || halo_e_out_data != 0 || dec_word != 0)) begin
      fail($sformatf("clk domain outputs not 0 in reset: valids w %0d e %0d dec %0d", halo_w_out_valid, halo_e_out_valid, dec_valid));
    end
    if (!run_active && (halo_w_out_valid || halo_e_out_valid || dec_valid)) begin
      fail($sformatf("output valid before any traffic: halo w %0d e %0d dec %0d", halo_w_out_valid, halo_e_out_valid, dec_valid));
    end
    if (!dec_valid && dec_word != 0) begin
      fail($sformatf("dec_word %016h without dec_valid", dec_word));
    end
    if (!halo_w_out_valid && halo_w_out_data != 0) begin
      fail($sformatf("halo_w_out_data %028h without its valid", halo_w_out_data));
    end
    if (!halo_e_out_valid && halo_e_out_data != 0) begin
      fail($sformatf("halo_e_out_data %028h without its valid", halo_e_out_data));
    end
  endtask

  // events of this cycle
  task automatic queue_events();
    while (next_event < event_count && int'(events[next_event][111:80]) <= cycle) begin
      logic [111:0] entry;
      int kind;
      entry = events[next_event];
      kind = int'(entry[79:72]);
      case (kind)
        EV_WRITE, EV_READ, EV_COMMIT, EV_COMMIT_SET, EV_ERROR_ACCESS, EV_WAIT_WRITE: begin
          op_kind[op_tail] = kind;
          op_addr[op_tail] = entry[51:40];
          op_data[op_tail] = entry[39:8];
          op_expect[op_tail] = entry[39:8];
          if (kind == EV_COMMIT || kind == EV_COMMIT_SET) begin
            op_addr[op_tail] = ADDR_COMMIT;
            op_data[op_tail] = 32'h1;
            op_expect[op_tail] = entry[71:40];
          end
          if (kind == EV_ERROR_ACCESS) begin
            op_data[op_tail] = {1'b0, entry[38:8]};
          end
          op_due[op_tail] = $realtime;
          op_cycle[op_tail] = cycle;
          op_tail++;
        end
        EV_RST: begin
          rst_release_cycle = cycle + int'(entry[71:40]);
          current_set = last_committed;
          due_set = SET_NONE;
        end
        EV_PRESET: begin
          preset_due[preset_tail] = $realtime;
          preset_length[preset_tail] = int'(entry[71:40]);
          preset_tail++;
          if (entry[8] && due_set != SET_NONE) begin
            due_optional = 1'b1;
          end
        end
        EV_BOTH: begin
          rst_release_cycle = cycle + int'(entry[71:40]);
          preset_due[preset_tail] = $realtime;
          preset_length[preset_tail] = int'(entry[39:8]);
          preset_tail++;
          current_set = SET_B;
          last_committed = SET_B;
          due_set = SET_NONE;
        end
        EV_SPLIT: begin
          split_rst_length = int'(entry[71:40]);
          split_preset_length = int'(entry[39:8]);
          split_pending = 1'b1;
          current_set = SET_B;
          last_committed = SET_B;
          due_set = SET_NONE;
        end
        default: begin
          fail($sformatf("event %0d has unknown kind %0d", next_event, kind));
        end
      endcase
      next_event++;
    end
  endtask

  // rst_n and the links for this cycle
  task automatic drive_cycle();
    logic [391:0] line;

    if (rst_release_cycle >= 0) begin
      rst_n = cycle >= rst_release_cycle;
      if (rst_n) rst_release_cycle = -1;
    end

    line = cycle < stim_lines ? stim[cycle] : '0;
    trk_bx_start = line[388];
    trk_valid = line[387:384];
    for (int lane = 0; lane < 4; lane++) begin
      trk_word[lane] = line[96 * lane +: 96];
    end
  endtask

  // both neighbours see the same trk_bx_start as this sector, so each sends
  // its edge word in the clock in which this sector sends its own the other way
  task automatic drive_neighbours(int east_index, int west_index);
    halo_w_in_valid = 1'b0;
    halo_w_in_data = '0;
    halo_e_in_valid = 1'b0;
    halo_e_in_data = '0;
    if (east_index >= 0 && halo_in[east_index][225]) begin
      halo_w_in_valid = 1'b1;
      halo_w_in_data = halo_in[east_index][223:112];
    end
    if (west_index >= 0 && halo_in[west_index][224]) begin
      halo_e_in_valid = 1'b1;
      halo_e_in_data = halo_in[west_index][111:0];
    end
  endtask

  // clk side: outputs are sampled and inputs driven a quarter period after
  // each edge, clear of the edges of gated clocks inside the design
  initial begin
    forever begin
      int east_index;
      int west_index;
      int decision_index;
      @(posedge clk);
      if (!rst_n) begin
        rst_low_edges++;
        if (rst_low_edges >= 2) clk_reset_seen = 1'b1;
      end else begin
        rst_low_edges = 0;
      end
      if (run_active) begin
        cycle++;
        queue_events();
      end
      #(clk_period / 4.0);
      if (clk_reset_seen && !finished) begin
        check_clk_outputs();
      end
      if (run_active && !finished) begin
        east_index = -1;
        west_index = -1;
        if (halo_e_out_valid) take_output(EAST_OUT, halo_e_out_data, east_index);
        if (halo_w_out_valid) take_output(WEST_OUT, halo_w_out_data, west_index);
        if (dec_valid) take_output(DECISION, {48'h0, dec_word}, decision_index);
        report_missing(1'b0);
        drive_cycle();
        drive_neighbours(east_index, west_index);
        if (cycle >= end_cycle && op_head == op_tail && !apb_busy && preset_remaining == 0
            && preset_head == preset_tail && rst_release_cycle < 0 && !split_pending) begin
          run_done = 1'b1;
        end
        if (cycle >= end_cycle + WATCHDOG_CYCLES) begin
          fail($sformatf("watchdog: run still busy at cycle %0d with %0d APB operations left", cycle, op_tail - op_head));
          finish_run();
        end
      end
    end
  end

  // pclk side: presetn moves 0.5 ns after the edge, so that exactly the
  // requested number of edges see it low
  initial begin
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        preset_low_edges++;
        if (preset_low_edges >= 2) pclk_reset_seen = 1'b1;
      end else begin
        preset_low_edges = 0;
      end
      #0.5;
      if (preset_remaining > 0) begin
        preset_remaining--;
        if (preset_remaining == 0) begin
          presetn = 1'b1;
        end
      end else if (preset_head < preset_tail && preset_due[preset_head] < $realtime - 0.5) begin
        presetn = 1'b0;
        preset_remaining = preset_length[preset_head];
        preset_head++;
      end
    end
  end

  // both resets from event kind 10
  // rst_n rises about 5 ns before the last pclk edge that sees presetn low, and falls again 4 to 5 ns after
  // the edge at which the pclk domain leaves reset, so that the synchronized rst_n is high at that edge and
  // low when an access in the same cycle is sampled.
  initial begin
    forever begin
      wait (split_pending);
      #(clk_period / 4.0);
      rst_n = 1'b0;
      @(posedge pclk);
      #0.5;
      presetn = 1'b0;
      repeat (split_preset_length - 1) @(posedge pclk);
      #5.0;
      @(posedge clk);
      #(clk_period / 4.0);
      rst_n = 1'b1;
      @(posedge pclk);
      #0.5;
      presetn = 1'b1;
      repeat (2) @(posedge pclk);
      #4.0;
      @(posedge clk);
      #(clk_period / 4.0);
      rst_n = 1'b0;
      repeat (split_rst_length) @(posedge clk);
      #(clk_period / 4.0);
      rst_n = 1'b1;
      split_pending = 1'b0;
    end
  end

  // pclk side: apb rules, 1 ns before every edge
  initial begin
    forever begin
      @(posedge pclk);
      #(pclk_period - 1.0);
      if (pclk_reset_seen && !finished) begin
        if (apb_pslverr && !apb_pready) begin
          fail("apb_pslverr high without apb_pready");
        end
        if (preset_low_edges >= 2 && (apb_pready || apb_pslverr)) begin
          fail($sformatf("APB outputs not 0 in reset: pready %0d pslverr %0d", apb_pready, apb_pslverr));
        end
      end
    end
  end

  // pclk side: apb operations of the events, in order
  task automatic run_operation(int index);
    logic [31:0] rdata;
    logic error;
    int waits;
    int status;
    realtime done_time;
    bit write;
    string direction;
    string label;
    write = op_kind[index] != EV_READ && !(op_kind[index] == EV_ERROR_ACCESS && !op_expect[index][31]);
    direction = "read";
    if (write) direction = "write";
    u_apb.transfer(write, op_addr[index], op_data[index], rdata, error, waits, status, done_time);
    label = $sformatf("APB %s of 0x%03h from event at cycle %0d, %0d wait states", direction, op_addr[index],
                      op_cycle[index], waits);

    if (status == APB_ABORTED) begin
      fail({label, ": cut short by presetn"});
      return;
    end
    if (status == APB_TIMED_OUT) begin
      fail({label, ": apb_pready never came"});
      return;
    end

    operations_checked++;
    case (op_kind[index])
      EV_WRITE: begin
        if (error) fail({label, ": unexpected apb_pslverr"});
      end
      EV_READ: begin
        if (error || rdata != op_expect[index]) begin
          fail($sformatf("%s: expected 0x%08h seen 0x%08h (pslverr %0d)", label, op_expect[index], rdata, error));
        end
      end
      EV_COMMIT, EV_COMMIT_SET: begin
        if (error) begin
          fail({label, ": commit answered with apb_pslverr"});
        end else begin
          last_committed = op_kind[index] == EV_COMMIT_SET ? int'(op_expect[index] != 0)
                           : last_committed == SET_A ? SET_B : SET_A;
          due_set = last_committed;
          due_optional = 1'b0;
        end
      end
      EV_ERROR_ACCESS: begin
        if (!error) fail({label, ": apb_pslverr expected"});
      end
      EV_WAIT_WRITE: begin
        if (error) fail({label, ": unexpected apb_pslverr"});
        if (waits == 0) fail({label, ": completed without waiting for the commit in progress"});
      end
      default: ;
    endcase
  endtask

  initial begin
    wait (run_active);
    forever begin
      @(posedge pclk);
      #1;
      while (op_head < op_tail && presetn && op_due[op_head] < $realtime - 1.0) begin
        apb_busy = 1'b1;
        run_operation(op_head);
        op_head++;
      end
      apb_busy = 1'b0;
    end
  end

  // absolute watchdog
  initial begin
    #2000000;
    fail("watchdog: simulation time limit reached");
    finish_run();
  end

  // main sequence
  initial begin
    bit ok;

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=<name> given");
      finish_run();
    end
    case_dir = {"tests/cases/", test_name, "/"};
    load_case(ok);
    if (!ok) finish_run();

    reset_and_configure(ok);
    if (!ok) finish_run();

    run_active = 1'b1;
    wait (run_done);

    report_missing(1'b1);
    if (due_set != SET_NONE && !due_optional) begin
      fail($sformatf("commit of set %s never seen in a decision word", set_name(due_set)));
    end
    finish_run();
  end

endmodule
