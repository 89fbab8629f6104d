// Self-checking top-level testbench of tcp_splice, driven by tests/cases/<test>.hex
`timescale 1ns/1ps

module tcp_splice_tb;

  localparam int WORDS = 32768;
  localparam int LATENCY = 12;
  localparam logic [31:0] ID_VALUE = 32'h5443_5053;

  localparam logic [11:0] A_ID = 12'h000;
  localparam logic [11:0] A_STATUS = 12'h004;
  localparam logic [11:0] A_PLL = 12'h008;
  localparam logic [11:0] A_CMD = 12'h00C;
  localparam logic [11:0] A_STAGE = 12'h010;
  localparam logic [11:0] A_READBACK = 12'h040;
  localparam logic [11:0] A_COUNTER = 12'h100;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  // ports
  logic [511:0] in_tdata;
  logic [63:0] in_tkeep;
  logic [11:0] in_tuser;
  logic in_tvalid;
  logic in_tlast;
  wire in_tready;
  wire in_core_reset;
  wire [511:0] out_tdata;
  wire [63:0] out_tkeep;
  wire [15:0] out_tuser;
  wire out_tvalid;
  wire out_tlast;
  wire out_core_reset;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  logic fabric_clk;
  logic fabric_rst_n;
  logic pll_ref_clk;
  logic test_clk;
  logic core_rst_n;
  wire core_clk_out;
  logic test_mode;
  logic test_pll_bypass;
  logic scan_en;
  logic [16:0] scan_in;
  wire [16:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  tcp_splice dut (
    .in_tdata(in_tdata),
    .in_tkeep(in_tkeep),
    .in_tuser(in_tuser),
    .in_tvalid(in_tvalid),
    .in_tlast(in_tlast),
    .in_tready(in_tready),
    .in_core_reset(in_core_reset),
    .out_tdata(out_tdata),
    .out_tkeep(out_tkeep),
    .out_tuser(out_tuser),
    .out_tvalid(out_tvalid),
    .out_tlast(out_tlast),
    .out_core_reset(out_core_reset),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .pll_ref_clk(pll_ref_clk),
    .test_clk(test_clk),
    .core_rst_n(core_rst_n),
    .core_clk_out(core_clk_out),
    .test_mode(test_mode),
    .test_pll_bypass(test_pll_bypass),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  string cases_name;
  int core_release_cycles;
  real period_ns;
  int errors;
  int checks;
  int checksum_errors;
  logic [127:0] cases [0:WORDS-1];
  int cursor;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("CHECK FAILED at %0.1f ns: %s", $realtime, message);
  endtask

  // a beat that differs only in the TCP checksum is reported apart, so other faults stay visible
  task automatic check_beat(input int id, input int beat, input logic [511:0] got, input logic [511:0] want,
                            input int tcp_offset);
    bit checksum_only;
    checks++;
    if (got === want)
      return;
    checksum_only = tcp_offset > 0;
    for (int index = 0; index < 64; index++)
      if (got[8 * index +: 8] !== want[8 * index +: 8] && 64 * beat + index != tcp_offset + 16
          && 64 * beat + index != tcp_offset + 17)
        checksum_only = 0;
    if (checksum_only) begin
      errors++;
      checksum_errors++;
      if (checksum_errors <= 5)
        $display("CHECK FAILED at %0.1f ns: header %0d: checksum %04x, expected %04x", $realtime, id,
                 {got[8 * (tcp_offset + 16 - 64 * beat) +: 8], got[8 * (tcp_offset + 17 - 64 * beat) +: 8]},
                 {want[8 * (tcp_offset + 16 - 64 * beat) +: 8], want[8 * (tcp_offset + 17 - 64 * beat) +: 8]});
    end else begin
      fail($sformatf("header %0d: beat %0d data differs, bytes %s", id, beat, differing_bytes(got, want)));
    end
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  // clocks
  initial begin
    test_clk = 1'b0;
    #0.4;
    forever #(period_ns / 2.0) test_clk = ~test_clk;
  end

  initial begin
    fabric_clk = 1'b0;
    #0.3;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  initial begin
    pll_ref_clk = 1'b0;
    #0.7;
    forever #5.0 pll_ref_clk = ~pll_ref_clk;
  end

  // core clock watch
  longint cycle;
  realtime last_core_edge;
  realtime core_period;
  int core_period_changes;

  initial begin
    cycle = 0;
    last_core_edge = 0.0;
    core_period = 0.0;
    core_period_changes = 0;
  end

  // Core outputs are judged from the first rising core edge on. Before it the synchronous
  // resets have not acted, and the interface leaves the outputs undefined.
  bit core_clock_rose = 0;

  always @(posedge core_clk_out) begin
    realtime now;
    realtime gap;
    now = $realtime;
    gap = now - last_core_edge;
    if (last_core_edge > 0.0 && gap < 4.0) begin
      if (core_period > 0.0 && (gap > core_period + 0.02 || gap < core_period - 0.02)) begin
        core_period_changes++;
        fail($sformatf("core clock period moved from %0.3f to %0.3f ns without a stop", core_period, gap));
      end
      core_period = gap;
    end else if (last_core_edge > 0.0) begin
      core_period = 0.0;
    end
    last_core_edge = now;
    core_clock_rose = 1;
    cycle++;
  end

  // case file
  task automatic load_cases();
    string path;
    for (int index = 0; index < WORDS; index++)
      cases[index] = '0;
    path = {"tests/cases/", cases_name, ".hex"};
    $readmemh(path, cases);
    cursor = 0;
    if (cases[0] === '0 || $isunknown(cases[0]))
      fail({"no cases read from ", path});
  endtask

  task automatic section(input byte tag, output int count, output int extra);
    logic [127:0] word;
    word = cases[cursor];
    if (word[127:120] != tag) begin
      fail($sformatf("case file: section %c expected at word %0d, found %02x", tag, cursor, word[127:120]));
      $display("BENCH FAIL");
      $finish;
    end
    count = int'(word[31:0]);
    extra = int'(word[63:32]);
    cursor++;
  endtask

  // header jobs and expected egress
  typedef struct {
    int id;
    int beats;
    logic [511:0] data [4];
    logic [63:0] keep [4];
    bit gap;
    bit other_tuser;
    int idle;
    logic [11:0] tuser;
    int egress_beats;
    logic [1023:0] expected;
    logic [15:0] expected_tuser;
    int group;
    int group_index;
    int pair;
    int tcp_offset;
  } header_t;

  typedef struct {
    int id;
    int egress_beats;
    logic [1023:0] expected;
    logic [63:0] keep [2];
    logic [15:0] expected_tuser;
    int group;
    int group_index;
    longint accepted;
    int tcp_offset;
  } expect_t;

  header_t jobs [$];
  expect_t pending [$];
  int header_section_start;
  int header_section_count;
  int group_count [int];
  int next_header_id;

  function automatic logic [63:0] keep_mask(input int count);
    logic [63:0] mask;
    mask = '0;
    for (int index = 0; index < 64; index++)
      if (index < count)
        mask[index] = 1'b1;
    return mask;
  endfunction

  task automatic parse_header(inout int position, output header_t header);
    logic [127:0] descriptor;
    logic [1023:0] raw;
    int data_words;
    int overlay_offset;
    int overlay_length;
    descriptor = cases[position];
    data_words = int'(descriptor[111:104]);
    overlay_offset = int'(descriptor[95:88]);
    overlay_length = int'(descriptor[103:96]);
    header.id = next_header_id++;
    header.beats = int'(descriptor[7:0]);
    header.gap = descriptor[40];
    header.other_tuser = descriptor[41];
    header.idle = int'(descriptor[55:48]);
    header.tuser = descriptor[67:56];
    header.expected_tuser = descriptor[83:68];
    header.egress_beats = int'(descriptor[87:84]);
    header.group = int'(descriptor[119:112]);
    header.group_index = 0;
    header.pair = int'(descriptor[66:56]);
    header.tcp_offset = overlay_length > 0 ? overlay_offset : 0;
    raw = '0;
    for (int word = 0; word < data_words; word++)
      raw[128 * word +: 128] = cases[position + 1 + word];
    header.expected = raw;
    for (int index = 0; index < overlay_length; index++)
      header.expected[8 * (overlay_offset + index) +: 8] =
        cases[position + 1 + data_words + index / 16][8 * (index % 16) +: 8];
    header.data[0] = raw[511:0];
    header.data[1] = raw[1023:512];
    for (int beat = 2; beat < 4; beat++)
      header.data[beat] = {64{8'(8'hE0 + beat)}};
    for (int beat = 0; beat < 4; beat++)
      header.keep[beat] = keep_mask(int'(descriptor[8 + 8 * beat +: 8]));
    position = position + 1 + data_words + (overlay_length + 15) / 16;
  endtask

  // queue a header section for the driver
  task automatic queue_headers(output int count);
    int extra;
    header_t header;
    section("H", count, extra);
    header_section_start = cursor;
    header_section_count = count;
    for (int index = 0; index < count; index++) begin
      parse_header(cursor, header);
      if (header.group != 0) begin
        if (!group_count.exists(header.group))
          group_count[header.group] = 0;
        header.group_index = group_count[header.group];
        group_count[header.group]++;
      end
      jobs.push_back(header);
    end
  endtask

  // queue the last header section again with the statuses of a replay section
  task automatic queue_replay(output int count);
    int extra;
    int position;
    header_t header;
    section("P", count, extra);
    position = header_section_start;
    for (int index = 0; index < count; index++) begin
      parse_header(position, header);
      header.expected_tuser = cases[cursor + index / 8][16 * (index % 8) +: 16];
      jobs.push_back(header);
    end
    cursor = cursor + (count + 7) / 8;
  endtask

  // core-domain driver and monitor, one step in the middle of each core cycle
  bit driving;
  header_t current;
  int beat_index;
  int idle_left;
  bit gap_due;
  longint accepted_headers;
  longint left_headers;
  longint first_accept_cycle;
  longint last_accept_cycle;
  realtime first_accept_time;
  realtime last_accept_time;
  realtime accept_time [longint];
  int latency_min;
  int latency_max;
  bit phase_known;
  longint phase_parity;
  bit due_second;
  bit owing;
  bit reset_seen;
  longint reset_cycle;
  longint reset_count;
  longint ready_low_since;
  bit watch_clear;
  longint core_reset_fall_cycle;
  longint last_pair_cycle;
  int last_pair;
  longint forwarded;
  bit egress_mid;
  expect_t egress_current;
  logic [1023:0] captured_data [int][int];
  logic [15:0] captured_tuser [int][int];
  longint pair_accept_cycle [int][int];
  realtime pair_accept_time [int][int];
  int stall_pair;
  bit flush_on_reset;
  int flushed_headers;
  bit cut_armed;
  bit cut_fired;
  bit cut_missed;
  longint cut_cycle;
  longint held_slots;

  initial begin
    driving = 0;
    in_tvalid = 0;
    in_tlast = 0;
    in_tdata = '0;
    in_tkeep = '0;
    in_tuser = '0;
    accepted_headers = 0;
    left_headers = 0;
    latency_min = 1000;
    latency_max = -1;
    phase_known = 0;
    due_second = 0;
    owing = 0;
    reset_seen = 0;
    reset_count = 0;
    last_pair = -1;
    forwarded = 0;
    egress_mid = 0;
    next_header_id = 0;
    first_accept_cycle = -1;
    watch_clear = 0;
    flush_on_reset = 0;
    flushed_headers = 0;
    cut_armed = 0;
    cut_fired = 0;
    cut_missed = 0;
    held_slots = 0;
  end

  task automatic egress_step();
    logic [511:0] expected_beat;
    if (!out_tvalid) begin
      if (egress_mid)
        fail($sformatf("header %0d: second beat missing in cycle %0d", egress_current.id, cycle));
      egress_mid = 0;
      return;
    end
    if (!egress_mid) begin
      if (pending.size() == 0) begin
        fail($sformatf("egress beat with no header pending in cycle %0d (tuser %04x)", cycle, out_tuser));
        return;
      end
      egress_current = pending.pop_front();
      begin
        int latency;
        latency = int'(cycle - egress_current.accepted);
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        check(latency == LATENCY, $sformatf("header %0d: latency %0d cycles", egress_current.id, latency));
      end
      if (egress_current.group != 0) begin
        captured_tuser[egress_current.group][egress_current.group_index] = out_tuser;
        captured_data[egress_current.group][egress_current.group_index][511:0] = out_tdata;
      end else begin
        check(out_tuser == egress_current.expected_tuser,
              $sformatf("header %0d: out_tuser %04x, expected %04x", egress_current.id, out_tuser,
                        egress_current.expected_tuser));
        expected_beat = egress_current.expected[511:0];
        check_beat(egress_current.id, 0, out_tdata, expected_beat, egress_current.tcp_offset);
      end
      check(out_tkeep == egress_current.keep[0], $sformatf("header %0d: beat 0 keep", egress_current.id));
      check(out_tlast == (egress_current.egress_beats == 1),
            $sformatf("header %0d: beat 0 tlast %0d", egress_current.id, out_tlast));
      egress_mid = egress_current.egress_beats == 2;
      if (!egress_mid)
        left_headers++;
    end else begin
      if (egress_current.group != 0) begin
        captured_data[egress_current.group][egress_current.group_index][1023:512] = out_tdata;
        check(out_tuser == captured_tuser[egress_current.group][egress_current.group_index],
              $sformatf("header %0d: tuser differs between beats", egress_current.id));
      end else begin
        check(out_tuser == egress_current.expected_tuser,
              $sformatf("header %0d: beat 1 out_tuser %04x, expected %04x", egress_current.id, out_tuser,
                        egress_current.expected_tuser));
        expected_beat = egress_current.expected[1023:512];
        check_beat(egress_current.id, 1, out_tdata, expected_beat, egress_current.tcp_offset);
      end
      check(out_tkeep == egress_current.keep[1], $sformatf("header %0d: beat 1 keep", egress_current.id));
      check(out_tlast == 1'b1, $sformatf("header %0d: beat 1 without tlast", egress_current.id));
      egress_mid = 0;
      left_headers++;
    end
  endtask

  function automatic string differing_bytes(input logic [511:0] got, input logic [511:0] want);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int index = 0; index < 64; index++)
      if (got[8 * index +: 8] !== want[8 * index +: 8] && shown < 6) begin
        text = {text, $sformatf("%0d:%02x/%02x ", index, got[8 * index +: 8], want[8 * index +: 8])};
        shown++;
      end
    return text;
  endfunction

  // a core reset as the ports show it: R is the first cycle with in_core_reset high
  task automatic core_reset_step();
    expect_t kept [$];
    reset_cycle = cycle;
    reset_count++;
    foreach (pending[index])
      if (pending[index].accepted <= cycle - 13)
        kept.push_back(pending[index]);
    if (egress_mid) begin
      check(egress_current.accepted == cycle - 13,
            $sformatf("header %0d cut at reset was accepted in cycle %0d, R = %0d", egress_current.id,
                      egress_current.accepted, cycle));
      egress_mid = 0;
    end
    check(kept.size() == 0, $sformatf("%0d headers accepted before R - 12 had not left at R", kept.size()));
    pending.delete();

    // headers not yet sent are dropped with the traffic that the reset cut
    if (flush_on_reset) begin
      flushed_headers += jobs.size();
      jobs.delete();
      driving = 0;
    end
    phase_known = 0;
    due_second = 0;
    owing = 0;
    last_pair = -1;
    forwarded = 0;
  endtask

  task automatic driver_step(output bit transfer, output bit first_beat);
    transfer = 0;
    first_beat = 0;
    if (in_core_reset) begin
      in_tvalid = 0;
      if (driving && beat_index > 0) begin
        driving = 0;
      end
      return;
    end
    if (!driving) begin
      if (jobs.size() == 0 || stall_pair != 0) begin
        in_tvalid = 0;
        if (cut_armed) begin
          cut_armed = 0;
          cut_missed = 1;
          cut_fired = 1;
        end
        return;
      end
      current = jobs.pop_front();
      driving = 1;
      beat_index = 0;
      idle_left = current.idle;
      gap_due = 0;
    end
    if (idle_left > 0) begin
      idle_left--;
      in_tvalid = 0;
      return;
    end
    if (gap_due) begin
      gap_due = 0;
      in_tvalid = 0;
      return;
    end
    in_tvalid = 1;
    in_tdata = current.data[beat_index];
    in_tkeep = current.keep[beat_index];
    in_tlast = beat_index == current.beats - 1;
    in_tuser = (beat_index == 1 && current.other_tuser) ? ~current.tuser : current.tuser;

    // a first beat refused in phase 0 is a held slot
    if (!in_tready && beat_index == 0 && phase_known && (cycle - phase_parity) % 2 == 0 && !owing && !due_second)
      held_slots++;

    if (in_tready) begin
      transfer = 1;
      first_beat = beat_index == 0;
      beat_index++;
      if (first_beat && current.gap)
        gap_due = 1;
      if (first_beat && cut_armed && current.beats == 2 && !current.gap) begin
        cut_armed = 0;
        cut_fired = 1;
        cut_cycle = cycle;
      end
      if (beat_index == current.beats)
        driving = 0;
    end
  endtask

  task automatic ingress_rule_step(input bit transfer);
    bit phase_one;
    phase_one = phase_known && ((cycle - phase_parity) % 2 != 0);
    if (phase_one && !owing)
      check(in_tready == due_second,
            $sformatf("in_tready %0d in phase 1 of cycle %0d, second beat due %0d", in_tready, cycle, due_second));
    if (owing)
      check(in_tready, $sformatf("in_tready low in cycle %0d while a tlast beat is owed", cycle));
    if (transfer) begin
      if (owing) begin
        if (in_tlast)
          owing = 0;
      end else if (due_second) begin
        due_second = 0;
        if (!in_tlast)
          owing = 1;
      end else begin
        if (!phase_known) begin
          phase_known = 1;
          phase_parity = cycle % 2;
        end
        check((cycle - phase_parity) % 2 == 0, $sformatf("first beat taken in phase 1, cycle %0d", cycle));
        due_second = !in_tlast;
      end
    end else if (due_second) begin
      due_second = 0;
      owing = 1;
    end
  endtask

  always @(negedge core_clk_out) begin
    bit transfer;
    bit first_beat;
    expect_t entry;
    if (core_clock_rose)
      check(in_core_reset === out_core_reset, $sformatf("in_core_reset and out_core_reset differ in cycle %0d", cycle));
    if (in_core_reset === 1'b1 && core_clock_rose) begin
      if (!reset_seen)
        core_reset_step();
      reset_seen = 1;
      check(!out_tvalid, $sformatf("out_tvalid high in reset, cycle %0d", cycle));
      check(!in_tready, $sformatf("in_tready high in reset, cycle %0d", cycle));
      core_reset_fall_cycle = -1;
    end else if (core_clock_rose) begin
      if (reset_seen) begin
        core_reset_fall_cycle = cycle;
        watch_clear = 1;
      end
      reset_seen = 0;
      egress_step();
    end
    if (watch_clear && core_reset_fall_cycle >= 0) begin
      longint since;
      since = cycle - core_reset_fall_cycle;
      if (in_tready) begin
        check(since >= 256, $sformatf("in_tready high %0d cycles after in_core_reset fell", since));
        watch_clear = 0;
      end else if (since > 260) begin
        fail($sformatf("in_tready still low %0d cycles after in_core_reset fell", since));
        watch_clear = 0;
      end
    end
    driver_step(transfer, first_beat);
    if (core_clock_rose && in_core_reset !== 1'b1)
      ingress_rule_step(transfer);
    if (transfer && first_beat) begin
      entry.id = current.id;
      entry.egress_beats = current.egress_beats;
      entry.expected = current.expected;
      entry.keep[0] = current.keep[0];
      entry.keep[1] = current.keep[1];
      entry.expected_tuser = current.expected_tuser;
      entry.group = current.group;
      entry.group_index = current.group_index;
      entry.accepted = cycle;
      entry.tcp_offset = current.tcp_offset;
      pending.push_back(entry);
      accepted_headers++;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = cycle;
        first_accept_time = $realtime;
      end
      last_accept_cycle = cycle;
      last_accept_time = $realtime;
      if (last_pair == current.pair && last_pair_cycle == cycle - 2)
        forwarded++;
      last_pair = current.pair;
      last_pair_cycle = cycle;
      if (current.group != 0) begin
        pair_accept_time[current.group][current.group_index] = $realtime;
      end
    end
  end

  task automatic wait_headers_done(input realtime limit_ns = 20000.0);
    realtime start;
    start = $realtime;
    while ((jobs.size() != 0 || driving || pending.size() != 0 || egress_mid) && $realtime - start < limit_ns)
      #10.0;
    if (jobs.size() != 0 || driving || pending.size() != 0)
      fail($sformatf("headers not done: %0d queued, %0d pending", jobs.size(), pending.size()));
    #20.0;
  endtask

  task automatic run_headers();
    int count;
    queue_headers(count);
    wait_headers_done();
  endtask

  // AHB-Lite master, pipelined, stepping in the middle of each fabric cycle
  typedef struct {
    int id;
    logic [11:0] address;
    bit write;
    logic [2:0] size;
    logic [31:0] data;
    logic [1:0] trans;
  } transfer_t;

  transfer_t ahb_queue [$];
  transfer_t data_phase;
  bit data_phase_valid;
  int data_phase_waits;
  bit error_first;
  int next_transfer;
  int result_resp [int];
  logic [31:0] result_data [int];
  int result_waits [int];
  bit result_done [int];
  longint fabric_cycle;
  longint ahb_hold_until;
  longint fabric_release_cycle;
  bit fabric_released;

  always @(posedge fabric_clk)
    fabric_cycle++;

  // the fabric edge that sampled each transfer's address
  realtime address_time [int];

  always @(posedge fabric_clk)
    if (fabric_rst_n && data_phase_valid && ahb_hsel && ahb_htrans[1] && ahb_hready)
      address_time[data_phase.id] = $realtime;

  function automatic void ahb_abort();
    if (data_phase_valid) begin
      result_resp[data_phase.id] = RESP_ABORTED;
      result_done[data_phase.id] = 1;
    end
    foreach (ahb_queue[index]) begin
      result_resp[ahb_queue[index].id] = RESP_ABORTED;
      result_done[ahb_queue[index].id] = 1;
    end
    ahb_queue.delete();
    data_phase_valid = 0;
    error_first = 0;
    ahb_htrans = 2'b00;
    ahb_hsel = 0;
  endfunction

  initial begin
    ahb_hsel = 0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
    data_phase_valid = 0;
    next_transfer = 1;
    error_first = 0;
    fabric_cycle = 0;
    ahb_hold_until = 0;
    fabric_release_cycle = 0;
    fabric_released = 0;
  end

  always @(negedge fabric_clk) begin
    bit ready;
    ready = ahb_hreadyout;
    if (!fabric_rst_n) begin
      ahb_abort();
    end else begin
      if (fabric_released && fabric_cycle > fabric_release_cycle && fabric_cycle <= fabric_release_cycle + 2)
        check(ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0,
              $sformatf("ahb_hreadyout %b ahb_hresp %b while the register port is in reset", ahb_hreadyout, ahb_hresp));
      if (data_phase_valid && data_phase.write)
        ahb_hwdata = data_phase.data;
      if (error_first)
        check(ahb_hresp && ready, "ERROR response not two cycles");
      error_first = data_phase_valid && !ready && ahb_hresp;
      if (data_phase_valid && !ready && !ahb_hresp)
        data_phase_waits++;
      if (data_phase_valid && ready) begin
        result_resp[data_phase.id] = ahb_hresp ? RESP_ERROR : RESP_OKAY;
        result_data[data_phase.id] = ahb_hrdata;
        result_waits[data_phase.id] = data_phase_waits;
        result_done[data_phase.id] = 1;
        if (ahb_hresp)
          check(ahb_hrdata == 0, $sformatf("ERROR response to %s of %03x with hrdata %08x", data_phase.write ? "write" : "read",
                                           data_phase.address, ahb_hrdata));
        data_phase_valid = 0;
      end
      if (!data_phase_valid && !ready)
        check(!ahb_hresp, "hresp high with no transfer");
      if (ready) begin
        if (ahb_queue.size() != 0 && fabric_cycle >= ahb_hold_until) begin
          data_phase = ahb_queue.pop_front();
          data_phase_valid = 1;
          data_phase_waits = 0;
          ahb_hsel = 1;
          ahb_htrans = data_phase.trans;
          ahb_haddr = data_phase.address;
          ahb_hwrite = data_phase.write;
          ahb_hsize = data_phase.size;
        end else begin
          ahb_htrans = 2'b00;
          ahb_hsel = 0;
        end
      end
    end
  end

  function automatic int ahb_post(input logic [11:0] address, input bit write, input logic [31:0] data,
                                  input logic [2:0] size = 3'd2, input logic [1:0] trans = 2'b10);
    transfer_t item;
    item.id = next_transfer++;
    item.address = address;
    item.write = write;
    item.data = data;
    item.size = size;
    item.trans = trans;
    result_done[item.id] = 0;
    ahb_queue.push_back(item);
    return item.id;
  endfunction

  task automatic ahb_wait(input int id);
    realtime start;
    start = $realtime;
    while (!result_done[id] && $realtime - start < 2000.0)
      @(posedge fabric_clk);
    if (!result_done[id]) begin
      fail($sformatf("AHB transfer %0d hangs", id));
      result_resp[id] = RESP_ABORTED;
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data, output int resp,
                          input logic [2:0] size = 3'd2);
    int id;
    id = ahb_post(address, 0, 0, size);
    ahb_wait(id);
    data = result_data.exists(id) ? result_data[id] : 32'hDEAD_0000;
    resp = result_resp[id];
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data, output int resp,
                           input logic [2:0] size = 3'd2);
    int id;
    id = ahb_post(address, 1, data, size);
    ahb_wait(id);
    resp = result_resp[id];
  endtask

  task automatic read_okay(input logic [11:0] address, output logic [31:0] data);
    int resp;
    ahb_read(address, data, resp);
    check(resp == RESP_OKAY, $sformatf("read of %03x: response %0d", address, resp));
  endtask

  task automatic write_okay(input logic [11:0] address, input logic [31:0] data);
    int resp;
    ahb_write(address, data, resp);
    check(resp == RESP_OKAY, $sformatf("write of %03x: response %0d", address, resp));
  endtask

  // registers and commands
  int stat_counters;

  task automatic wait_core_ready(input realtime limit_ns = 6000.0);
    logic [31:0] status;
    int resp;
    realtime start;
    start = $realtime;
    status = 0;
    while (!status[0] && $realtime - start < limit_ns) begin
      ahb_read(A_STATUS, status, resp);
      if (resp != RESP_OKAY)
        status = 0;
      #20.0;
    end
    check(status[0], "core_ready never rose");
    stat_counters = int'(status[13:8]);
  endtask

  task automatic wait_not_busy(input realtime limit_ns = 3000.0);
    logic [31:0] status;
    int resp;
    realtime start;
    start = $realtime;
    status = 32'h8;
    while (status[3] && $realtime - start < limit_ns) begin
      ahb_read(A_STATUS, status, resp);
      if (resp != RESP_OKAY)
        status = 32'h8;
    end
    check(!status[3], "cmd_busy never fell");
  endtask

  task automatic stage_record(input logic [127:0] a, input logic [127:0] b, input logic [31:0] c);
    for (int word = 0; word < 4; word++)
      write_okay(A_STAGE + 12'(4 * word), a[32 * word +: 32]);
    for (int word = 0; word < 4; word++)
      write_okay(A_STAGE + 12'(16 + 4 * word), b[32 * word +: 32]);
    write_okay(A_STAGE + 12'd32, c);
  endtask

  task automatic command(input int op, input int pair, output int resp);
    realtime start;
    start = $realtime;
    ahb_write(A_CMD, {14'd0, 2'(op), 5'd0, 11'(pair)}, resp);
    if (resp == RESP_OKAY) begin
      wait_not_busy();
      check($realtime - start <= 64.0 + 10.0,
            $sformatf("command %0d on pair %03x took %0.1f ns", op, pair, $realtime - start));
    end
  endtask

  task automatic install(input int pair, input logic [127:0] a, input logic [127:0] b, input logic [31:0] c);
    int resp;
    stage_record(a, b, c);
    command(1, pair, resp);
    check(resp == RESP_OKAY, $sformatf("install of pair %03x: response %0d", pair, resp));
  endtask

  task automatic read_back(input int pair, output logic [127:0] a, output logic [127:0] b, output logic [31:0] c);
    int resp;
    logic [31:0] word;
    command(2, pair, resp);
    check(resp == RESP_OKAY, $sformatf("read-back of pair %03x: response %0d", pair, resp));
    for (int index = 0; index < 4; index++) begin
      read_okay(A_READBACK + 12'(4 * index), word);
      a[32 * index +: 32] = word;
    end
    for (int index = 0; index < 4; index++) begin
      read_okay(A_READBACK + 12'(16 + 4 * index), word);
      b[32 * index +: 32] = word;
    end
    read_okay(A_READBACK + 12'd32, c);
  endtask

  task automatic read_readback(output logic [127:0] a, output logic [127:0] b, output logic [31:0] c);
    logic [31:0] word;
    for (int index = 0; index < 4; index++) begin
      read_okay(A_READBACK + 12'(4 * index), word);
      a[32 * index +: 32] = word;
    end
    for (int index = 0; index < 4; index++) begin
      read_okay(A_READBACK + 12'(16 + 4 * index), word);
      b[32 * index +: 32] = word;
    end
    read_okay(A_READBACK + 12'd32, c);
  endtask

  task automatic record_at(input int position, output int pair, output logic [127:0] a,
                           output logic [127:0] b, output logic [31:0] c, output logic [3:0] flags);
    a = cases[position];
    b = cases[position + 1];
    c = cases[position + 2][31:0];
    pair = int'(cases[position + 2][58:48]);
    flags = cases[position + 2][63:60];
  endtask

  task automatic install_section();
    int count;
    int extra;
    int pair;
    logic [127:0] a;
    logic [127:0] b;
    logic [31:0] c;
    logic [3:0] flags;
    section("R", count, extra);
    for (int index = 0; index < count; index++) begin
      record_at(cursor, pair, a, b, c, flags);
      install(pair, a, b, c);
      cursor += 3;
    end
  endtask

  task automatic expect_section();
    int count;
    int extra;
    int pair;
    logic [127:0] a;
    logic [127:0] b;
    logic [31:0] c;
    logic [3:0] flags;
    logic [127:0] got_a;
    logic [127:0] got_b;
    logic [31:0] got_c;
    section("E", count, extra);
    for (int index = 0; index < count; index++) begin
      record_at(cursor, pair, a, b, c, flags);
      read_back(pair, got_a, got_b, got_c);
      if (flags[0])
        check(got_a == a, $sformatf("pair %03x: A %032x, expected %032x", pair, got_a, a));
      if (flags[1])
        check(got_b == b, $sformatf("pair %03x: B %032x, expected %032x", pair, got_b, b));
      check(got_c == c, $sformatf("pair %03x: C %08x, expected %08x", pair, got_c, c));
      cursor += 3;
    end
  endtask

  task automatic read_counter(input int index, output logic [47:0] value, output int resp, output int waits);
    int id;
    logic [31:0] high;
    id = ahb_post(A_COUNTER + 12'(8 * index), 0, 0);
    ahb_wait(id);
    resp = result_resp[id];
    waits = result_waits.exists(id) ? result_waits[id] : 0;
    value[31:0] = result_data.exists(id) ? result_data[id] : 0;
    read_okay(A_COUNTER + 12'(8 * index + 4), high);
    value[47:32] = high[15:0];
  endtask

  task automatic counter_section();
    int count;
    int extra;
    logic [127:0] word;
    logic [47:0] value;
    int resp;
    int waits;
    int index;
    longint low;
    longint high;
    section("K", count, extra);
    for (int entry = 0; entry < count; entry++) begin
      word = cases[cursor + entry];
      index = int'(word[55:48]);
      if (index < stat_counters) begin
        read_counter(index, value, resp, waits);
        check(resp == RESP_OKAY, $sformatf("counter %0d: response %0d", index, resp));
        check(waits <= 16, $sformatf("counter %0d: %0d wait states", index, waits));
        case (word[59:56])
          4'd0: begin
            low = longint'(word[47:0]);
            high = low;
          end
          4'd1: begin
            low = longint'(word[47:0]);
            high = longint'(word[111:64]);
          end
          default: begin
            low = forwarded - longint'(word[79:64]);
            high = forwarded + longint'(word[95:80]);
          end
        endcase
        check(longint'(value) >= low && longint'(value) <= high,
              $sformatf("counter %0d is %0d, expected %0d to %0d", index, value, low, high));
      end
    end
    cursor += count;
  endtask

  // power-up resets, fabric_rst_n released first
  task automatic release_resets(input bit bypass, input realtime core_after);
    test_mode = 0;
    test_pll_bypass = bypass;
    scan_en = 0;
    scan_in = '0;
    core_rst_n = 0;
    fabric_rst_n = 0;
    stall_pair = 0;
    #21.3;
    fabric_rst_n = 1;
    fabric_release_cycle = fabric_cycle;
    fabric_released = 1;
    #(core_after);
    core_rst_n = 1;
  endtask

  // start-up in functional or bypass mode
  task automatic start_up(input bit bypass);
    release_resets(bypass, 12.4);
    wait_core_ready();
    check(stat_counters >= 8 && stat_counters <= 32, $sformatf("STAT_COUNTERS reads %0d", stat_counters));
  endtask

  // Power-up in functional mode with core_rst_n released release_cycles fabric cycles after
  // fabric_rst_n, so the register port is past its wait while the PLL is held in reset and the
  // core clock has not run. Run with +verilator+rand+reset+1, which starts every flop at 1, as a
  // power-up can leave the core's command handshake flops. No CMD is written, so the first STATUS
  // read with core_ready 1 shows cmd_busy 0, STAGE takes a write, and the pairs that an unwritten
  // command could reach read back with C = 0 (all-ones operation and pair: an install into 7FF).
  task automatic power_up(input int release_cycles);
    logic [31:0] status;
    logic [287:0] record;
    int resp;
    int pairs [6];
    realtime start;
    string what;
    what = $sformatf("power-up, core_rst_n released %0d fabric cycles after fabric_rst_n", release_cycles);
    release_resets(0, 2.0 * release_cycles);
    start = $realtime;
    status = 0;
    while (!status[0] && $realtime - start < 6000.0) begin
      ahb_read(A_STATUS, status, resp);
      if (resp != RESP_OKAY)
        status = 0;
    end
    check(status[0], {what, ": core_ready never rose"});
    check(!status[3], $sformatf("%s: first STATUS read with core_ready 1 reads %08x, cmd_busy 1 with no CMD written",
                                what, status));
    stat_counters = int'(status[13:8]);
    ahb_write(A_STAGE, 32'h0, resp);
    check(resp == RESP_OKAY, $sformatf("%s: STAGE0 write response %0d", what, resp));
    wait_not_busy();
    check_register(A_CMD, 0, what);
    pairs = '{12'h7FF, 12'h000, 12'h3FF, 12'h400, 12'h155, 12'h2AA};
    foreach (pairs[index]) begin
      get_pair(pairs[index], record);
      check(record[287:256] == 0, $sformatf("%s: pair %03x reads back C %08x A %08x, expected C 0", what,
                                            pairs[index], record[287:256], record[31:0]));
    end
  endtask

  task automatic legal_pll_program(input int div, input int bw);
    logic [31:0] value;
    read_okay(A_PLL, value);
    write_okay(A_PLL, value | 32'h1);
    write_okay(A_PLL, {13'd0, 3'(bw), 2'd0, 6'(div), 7'd0, 1'b1});
    write_okay(A_PLL, {13'd0, 3'(bw), 2'd0, 6'(div), 7'd0, 1'b0});
  endtask

  // runs
  task automatic run_plain();
    install_section();
    run_headers();
    expect_section();
    if (test_name == "options")
      expect_section();
    counter_section();
  endtask

  task automatic run_workload();
    int count;
    longint start_accepted;
    real mpps;
    install_section();
    first_accept_cycle = -1;
    start_accepted = accepted_headers;
    queue_headers(count);
    queue_replay(count);
    queue_replay(count);
    queue_replay(count);
    wait_headers_done(40000.0);
    mpps = real'(accepted_headers - start_accepted - 1) * 1000.0 / (last_accept_time - first_accept_time);
    $display("FIGURE mpps %0.1f", mpps);
    $display("FIGURE cycles %0d", cycle);
    expect_section();
    counter_section();
  endtask

  int split_of_group [int];

  task automatic check_variants(input int group);
    int count;
    int extra;
    int split;
    int before_words [int];
    int after_words [int];
    logic [1023:0] data;
    logic [15:0] tuser;
    bit matches_before;
    bit matches_after;
    int position;
    int overlay_offset;
    int overlay_length;
    int header_position;
    int member;
    header_t header;
    int pair;
    logic [127:0] a;
    logic [127:0] b;
    logic [31:0] c;
    logic [3:0] flags;
    logic [127:0] got_a;
    logic [127:0] got_b;
    logic [31:0] got_c;
    section("V", count, extra);
    split = -1;
    position = cursor;
    header_position = header_section_start;
    member = 0;
    for (int index = 0; index < header_section_count; index++) begin
      logic [127:0] descriptor;
      descriptor = cases[header_position];
      parse_header(header_position, header);
      if (int'(descriptor[119:112]) != group)
        continue;
      header.group_index = member++;
      overlay_offset = int'(descriptor[95:88]);
      overlay_length = int'(descriptor[103:96]);
      for (int side = 0; side < 2; side++) begin
        logic [1023:0] expected;
        bit same;
        expected = header.expected;
        tuser = cases[position][15:0];
        for (int offset = 0; offset < overlay_length; offset++)
          expected[8 * (overlay_offset + offset) +: 8] = cases[position + 1 + offset / 16][8 * (offset % 16) +: 8];
        position = position + 1 + (overlay_length + 15) / 16;
        same = captured_tuser[group].exists(header.group_index)
               && captured_tuser[group][header.group_index] == tuser;
        for (int beat = 0; beat < header.egress_beats; beat++)
          same = same && captured_data[group][header.group_index][512 * beat +: 512] == expected[512 * beat +: 512];
        if (side == 0)
          matches_before = same;
        else
          matches_after = same;
      end
      if (split < 0 && !matches_before)
        split = header.group_index;
      if (split < 0)
        check(matches_before, $sformatf("group %0d header %0d: neither record", group, header.group_index));
      else
        check(matches_after, $sformatf("group %0d header %0d after the install at %0d matches no record",
                                       group, header.group_index, split));
    end
    if (split < 0)
      split = count;
    $display("install group %0d ordered before header %0d of %0d", group, split, count);
    split_of_group[group] = split;
    cursor = position + 3 * split;
    record_at(cursor, pair, a, b, c, flags);
    read_back(pair, got_a, got_b, got_c);
    check(got_a == a && got_b == b && got_c == c,
          $sformatf("group %0d: record after the window differs from the split-%0d record", group, split));
    cursor = position + 3 * (count + 1);
  endtask

  task automatic run_install();
    int count;
    int extra;
    int pair;
    logic [127:0] a;
    logic [127:0] b;
    logic [31:0] c;
    logic [3:0] flags;
    realtime command_end;
    int resp;
    int early;
    int late;
    longint held_before;
    run_headers();
    expect_section();
    install_section();
    run_headers();
    expect_section();

    // installs meeting headers of the same pair
    for (int group = 1; group <= 3; group++) begin
      install_section();
      section("R", count, extra);
      record_at(cursor, pair, a, b, c, flags);
      cursor += 3;
      stage_record(a, b, c);
      queue_headers(count);
      repeat (2 * group) @(posedge fabric_clk);
      held_before = held_slots;
      ahb_write(A_CMD, {14'd0, 2'd1, 5'd0, 11'(pair)}, resp);
      command_end = $realtime;
      check(resp == RESP_OKAY, "install during headers refused");
      wait_not_busy();
      check($realtime - command_end <= 64.0,
            $sformatf("group %0d: cmd_busy fell %0.1f ns after the install", group, $realtime - command_end));

      // group 2 fills every slot with headers of the pair's bank, so the install must hold one
      if (group == 2)
        check(jobs.size() > 0 && held_slots - held_before == 1,
              $sformatf("install under full load in one bank held %0d slots, %0d headers still queued at its end",
                        held_slots - held_before, jobs.size()));
      else
        check(held_slots - held_before <= 1,
              $sformatf("group %0d: install held %0d slots", group, held_slots - held_before));
      begin
        realtime idle_time;
        idle_time = $realtime;
        wait_headers_done();
        early = 0;
        late = 0;
        foreach (pair_accept_time[group][index]) begin
          if (pair_accept_time[group][index] <= command_end - 4.0 * period_now())
            early++;
          if (pair_accept_time[group][index] < idle_time)
            late++;
        end
      end
      check_variants(group);
      check(split_of_group[group] >= early && split_of_group[group] <= late,
            $sformatf("group %0d: install ordered before header %0d, allowed %0d to %0d", group,
                      split_of_group[group], early, late));
      install_section();
    end

    // read-backs between headers of one pair in both directions
    install_section();
    begin
      int states_position;
      int state_count;
      int previous;
      int issued_before;
      int done_before;
      longint base;
      int stream_pair;
      logic [127:0] got_a;
      logic [127:0] got_b;
      logic [31:0] got_c;
      queue_headers(count);
      section("W", state_count, extra);
      states_position = cursor;
      cursor += 3 * state_count;
      previous = 0;
      record_at(states_position, stream_pair, a, b, c, flags);
      base = accepted_headers;
      for (int round = 0; round < 3; round++) begin
        int found;
        repeat (3) @(posedge fabric_clk);
        issued_before = int'(accepted_headers - base);
        command(2, stream_pair, resp);
        done_before = int'(accepted_headers - base);
        check(resp == RESP_OKAY, "read-back during headers refused");
        read_readback(got_a, got_b, got_c);
        found = -1;
        for (int state = 0; state < state_count; state++) begin
          record_at(states_position + 3 * state, pair, a, b, c, flags);
          if (found < 0 && got_a == a && got_b == b && got_c == c)
            found = state;
        end
        check(found >= issued_before && found <= done_before && found >= previous,
              $sformatf("read-back %0d returns the state after %0d headers, allowed %0d to %0d", round, found,
                        issued_before, done_before));
        $display("read-back %0d returns the record after %0d headers of the pair", round, found);
        previous = found;
      end
      wait_headers_done();
    end
    expect_section();
    counter_section();
  endtask

  // reset tasks
  task automatic fabric_reset_pulse(input realtime width);
    realtime release_at;
    fabric_rst_n = 0;
    ahb_abort();
    #(width);

    // release away from a fabric edge, so the first taken edge is known
    release_at = $realtime;
    while (fabric_edge_near(release_at)) begin
      #0.2;
      release_at = $realtime;
    end
    fabric_rst_n = 1;
    fabric_release_cycle = fabric_cycle;
    fabric_released = 1;
    ahb_hold_until = fabric_cycle + 2;
  endtask

  function automatic bit fabric_edge_near(input realtime moment);
    real offset;
    offset = moment - 1.3;
    offset = offset - 2.0 * $floor(offset / 2.0);
    return offset < 0.15 || offset > 1.85 || (offset > 0.85 && offset < 1.15);
  endfunction

  task automatic wait_transfer_started(input int id);
    realtime start;
    start = $realtime;
    while (!(data_phase_valid && data_phase.id == id) && !result_done[id] && $realtime - start < 500.0)
      @(negedge fabric_clk);
    check(data_phase_valid && data_phase.id == id, $sformatf("AHB transfer %0d never reached its data phase", id));
  endtask

  task automatic expect_response(input int id, input int want, input string what);
    ahb_wait(id);
    check(result_resp[id] == want, $sformatf("%s: response %0d, expected %0d", what, result_resp[id], want));
  endtask

  task automatic check_status(input string what, input int core_ready, input int busy, input int cleared = -1,
                              input int ignored = -1, input int locked = -1);
    logic [31:0] status;
    read_okay(A_STATUS, status);
    if (core_ready >= 0)
      check(status[0] == core_ready[0], $sformatf("%s: core_ready %0d", what, status[0]));
    if (locked >= 0)
      check(status[1] == locked[0], $sformatf("%s: pll_locked %0d", what, status[1]));
    if (cleared >= 0)
      check(status[2] == cleared[0], $sformatf("%s: table_cleared %0d", what, status[2]));
    if (busy >= 0)
      check(status[3] == busy[0], $sformatf("%s: cmd_busy %0d", what, status[3]));
    if (ignored >= 0)
      check(status[4] == ignored[0], $sformatf("%s: pll_write_ignored %0d", what, status[4]));
    check(int'(status[13:8]) == stat_counters && status[31:14] == 0 && status[7:5] == 0,
          $sformatf("%s: STATUS reads %08x", what, status));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    read_okay(address, value);
    check(value == want, $sformatf("%s: %03x reads %08x, expected %08x", what, address, value, want));
  endtask

  // CNTi_LO writes while the core is not ready, first and last counter
  task automatic counter_writes_ignored(input string what);
    logic [31:0] high;
    logic [31:0] status;
    int resp;
    read_okay(A_COUNTER + 12'd4, high);
    read_okay(A_STATUS, status);
    check(!status[0], $sformatf("%s: core_ready 1 before the CNTi_LO writes", what));
    for (int round = 0; round < 2; round++) begin
      int counter;
      counter = round == 0 ? 0 : stat_counters - 1;
      ahb_write(A_COUNTER + 12'(8 * counter), 32'hFFFF_FFFF, resp);
      check(resp == RESP_OKAY, $sformatf("%s: write of CNT%0d_LO while core_ready is 0: response %0d", what, counter, resp));
    end
    check_register(A_COUNTER + 12'd4, high, {what, ", CNT0_HI after the CNTi_LO writes"});
    check_register(A_COUNTER + 12'(8 * stat_counters - 4), high, {what, ", last CNTi_HI after the CNTi_LO writes"});
    check_status({what, ", after the CNTi_LO writes"}, -1, -1, status[2], status[4], -1);
  endtask

  task automatic check_period(input real want);
    check(core_period > want - 0.02 && core_period < want + 0.02,
          $sformatf("core clock period %0.3f ns, expected %0.3f", core_period, want));
  endtask

  task automatic take_table_cleared(input string what);
    check_status(what, 1, -1, 1);
    write_okay(A_STATUS, 32'h4);
    check_status({what, ", after the W1C"}, 1, -1, 0);
  endtask

  function automatic logic [31:0] command_word(input int op, input int pair);
    return {14'd0, 2'(op), 5'd0, 11'(pair)};
  endfunction

  // whole records as {C, B, A}, in the word order of STAGE and READBACK
  function automatic logic [287:0] seeded_record(input int seed);
    logic [287:0] record;
    for (int word = 0; word < 8; word++)
      record[32 * word +: 32] = {8'(seed), 8'(word), 16'(seed * 97 + word)};
    record[287:256] = {1'b1, 10'(seed), 21'h03_3377};
    return record;
  endfunction

  function automatic logic [287:0] cleared_record(input logic [287:0] record);
    return {32'd0, record[255:0]};
  endfunction

  task automatic stage_words(input logic [287:0] record);
    stage_record(record[127:0], record[255:128], record[287:256]);
  endtask

  // Install and read-back with no time limit, because these also run on a 100 MHz core clock.
  task automatic put_pair(input int pair, input logic [287:0] record);
    int resp;
    stage_words(record);
    ahb_write(A_CMD, command_word(1, pair), resp);
    check(resp == RESP_OKAY, $sformatf("install of pair %03x: response %0d", pair, resp));
    wait_not_busy();
  endtask

  task automatic get_readback(output logic [287:0] record);
    logic [127:0] a;
    logic [127:0] b;
    logic [31:0] c;
    read_readback(a, b, c);
    record = {c, b, a};
  endtask

  task automatic get_pair(input int pair, output logic [287:0] record);
    int resp;
    ahb_write(A_CMD, command_word(2, pair), resp);
    check(resp == RESP_OKAY, $sformatf("read-back of pair %03x: response %0d", pair, resp));
    wait_not_busy();
    get_readback(record);
  endtask

  task automatic wait_address(input int id);
    realtime start;
    start = $realtime;
    while (!address_time.exists(id) && !result_done[id] && $realtime - start < 500.0)
      @(negedge fabric_clk);
    check(address_time.exists(id), $sformatf("AHB transfer %0d never reached its address phase", id));
  endtask

  // Switch while test_clk is low, so the clock mux makes no runt pulse. test_pll_bypass may only
  // change while core_rst_n is low.
  task automatic enter_bypass();
    core_rst_n = 0;
    #20.0;
    @(negedge test_clk);
    #0.1;
    test_pll_bypass = 1;
    #20.0;
    core_rst_n = 1;
    wait_core_ready();
    take_table_cleared("after the change to PLL bypass");
  endtask

  // core reset cutting traffic between the two beats of a header
  task automatic run_reset_sections(input bit bypass);
    int count;
    int resp;
    longint base;
    longint resets;
    realtime start;
    int status_id;
    int command_id;

    flush_on_reset = 1;
    base = accepted_headers;
    resets = reset_count;
    queue_headers(count);
    start = $realtime;
    while (accepted_headers - base < 12 && $realtime - start < 2000.0)
      #2.0;
    cut_fired = 0;
    cut_missed = 0;
    cut_armed = 1;
    wait (cut_fired);
    check(!cut_missed, "no two-beat header left to cut with the core reset");
    @(posedge core_clk_out);
    #0.1;
    core_rst_n = 0;

    // an install issued during the core reset is refused
    ahb_write(A_CMD, command_word(1, 16'h101), resp);
    check(resp == RESP_ERROR, $sformatf("CMD write during core reset: response %0d", resp));
    check_status("during core reset", 0, 0);
    counter_writes_ignored("during core reset");
    #30.0;
    check_register(A_PLL, 32'h0003_0A00, "PLL_CTRL in core reset");
    core_rst_n = 1;

    // accesses in the first fabric cycle after core_rst_n rises
    status_id = ahb_post(A_STATUS, 0, 0);
    command_id = ahb_post(A_CMD, 1, command_word(2, 16'h101));
    expect_response(status_id, RESP_OKAY, "STATUS read in the first cycle after core reset");
    check(result_data.exists(status_id) && result_data[status_id][0] == 0 && result_data[status_id][3] == 0,
          "STATUS in the first cycle after core reset shows core_ready 1 or cmd_busy 1");
    expect_response(command_id, RESP_ERROR, "CMD write in the first cycle after core reset");

    // the classifier starts again with a first beat once the reset is seen
    start = $realtime;
    while (reset_count == resets && $realtime - start < 5000.0)
      #2.0;
    check(reset_count > resets, "in_core_reset never rose after core_rst_n");
    check(reset_cycle == cut_cycle + 2,
          $sformatf("core reset seen in cycle %0d, beat 0 of the cut header taken in cycle %0d", reset_cycle, cut_cycle));
    flush_on_reset = 0;
    $display("core reset cut %0d headers, %0d not sent", count, flushed_headers);
    queue_headers(count);

    // an install issued during the table clear is refused
    start = $realtime;
    while (!(watch_clear && core_reset_fall_cycle >= 0) && $realtime - start < 5000.0)
      #1.0;
    check(watch_clear, "table clear not seen after the core reset");
    ahb_write(A_CMD, command_word(1, 16'h101), resp);
    check(resp == RESP_ERROR, $sformatf("CMD write during the table clear: response %0d", resp));
    check(watch_clear, "table clear ended before the CMD write was answered");

    wait_headers_done();
    wait_core_ready();
    take_table_cleared("after the clear");
    expect_section();
    install_section();
    run_headers();
    expect_section();
    counter_section();
  endtask

  task automatic run_bypass();
    int count;
    install_section();
    queue_headers(count);
    queue_replay(count);
    wait_headers_done();
    expect_section();
    counter_section();
    check_period(period_ns);
    run_reset_sections(1);
    check_period(period_ns);
  endtask

  // A core_rst_n pulse swept over the 30 ns after a command, with STATUS read in every transfer
  // behind it. The first STATUS read whose address phase comes after the fall decides: with
  // cmd_busy 1 the command is carried out after the clear, with cmd_busy 0 it had ended before.
  task automatic core_reset_in_command();
    int pair;
    int command_id;
    int status_ids [20];
    int first;
    int carried;
    int ended;
    int missed;
    bit busy;
    logic [31:0] status;
    logic [287:0] record;
    logic [287:0] got;
    logic [287:0] want;
    realtime data_end;
    realtime fall;

    pair = 12'h35A;
    carried = 0;
    ended = 0;
    missed = 0;
    for (int trial = 0; trial < 39; trial++) begin
      int op;
      real offset;
      string what;
      string holder;
      op = (trial % 3 == 2) ? 2 : 1;
      offset = 0.15 + 0.77 * trial;
      what = $sformatf("op %0d, core_rst_n falls %0.2f ns after the CMD data phase", op, offset);
      record = seeded_record(300 + trial);
      if (op == 2)
        put_pair(pair, record);
      else
        stage_words(record);

      command_id = ahb_post(A_CMD, 1, command_word(op, pair));
      foreach (status_ids[index])
        status_ids[index] = ahb_post(A_STATUS, 0, 0);
      wait_address(command_id);
      data_end = address_time[command_id] + 4.0;
      check(data_end + offset > $realtime, $sformatf("%s: core reset point already passed", what));
      #(data_end + offset - $realtime);
      fall = $realtime;
      core_rst_n = 0;
      #(2.0 + (trial % 5));
      core_rst_n = 1;
      ahb_wait(status_ids[19]);
      check(result_resp[command_id] == RESP_OKAY && result_waits[command_id] == 1,
            $sformatf("%s: CMD response %0d after %0d wait states", what, result_resp[command_id],
                      result_waits[command_id]));

      first = -1;
      foreach (status_ids[index])
        if (first < 0 && address_time.exists(status_ids[index]) && address_time[status_ids[index]] > fall)
          first = index;
      check(first >= 0, $sformatf("%s: no STATUS read after the fall", what));
      status = first >= 0 ? result_data[status_ids[first]] : 32'h0;
      busy = status[3];
      check(!status[0], $sformatf("%s: first STATUS read after the fall shows core_ready 1", what));
      if (busy)
        carried++;
      else
        ended++;

      wait_core_ready();
      wait_not_busy();
      take_table_cleared(what);
      if (op == 1) begin
        get_pair(pair, got);
        holder = "pair";
      end else begin
        get_readback(got);
        holder = "READBACK";
      end
      want = (busy == (op == 1)) ? record : cleared_record(record);
      if (got != want)
        missed++;
      check(got == want,
            $sformatf("%s, cmd_busy %0d at the first STATUS read after it: %s C %08x A %08x, expected C %08x A %08x",
                      what, busy, holder, got[287:256], got[31:0], want[287:256], want[31:0]));
    end
    $display("commands met by a core reset: %0d in progress, %0d ended before it, %0d with the wrong outcome",
             carried, ended, missed);
  endtask

  // A one-beat frame that is not TCP, to make counter 0 count. A group number other than 0 skips
  // the data and status check at egress, so only latency and framing are checked for it.
  task automatic queue_counted_frame();
    header_t header;
    header.id = next_header_id++;
    header.beats = 1;
    for (int beat = 0; beat < 4; beat++) begin
      header.data[beat] = '0;
      header.keep[beat] = beat == 0 ? '1 : '0;
    end
    header.gap = 0;
    header.other_tuser = 0;
    header.idle = 0;
    header.tuser = '0;
    header.egress_beats = 1;
    header.expected = '0;
    header.expected_tuser = '0;
    header.group = 255;
    if (!group_count.exists(255))
      group_count[255] = 0;
    header.group_index = group_count[255]++;
    header.pair = 0;
    header.tcp_offset = 0;
    jobs.push_back(header);
  endtask

  function automatic string response_name(input int resp);
    return resp == RESP_OKAY ? "OKAY" : resp == RESP_ERROR ? "ERROR" : "none";
  endfunction

  // core_rst_n swept over a CNT0_LO read, 50 ps off every clock edge so that no fall races one.
  // A STATUS read would first show core_ready = 0 at the fabric edge after the fall. If that edge
  // is no later than the one ending the read's last wait state, the read must end with ERROR
  // there. Otherwise it must end OKAY after the wait states of the undisturbed read just before,
  // with the count from before the fall. Both clocks keep a fixed phase in this run, so the
  // undisturbed read's wait states hold for the swept one.
  task automatic core_reset_in_counter_read();
    int id;
    int resp;
    int waits;
    int ended_okay;
    int ended_error;
    int falls_before;
    logic [31:0] high;
    logic [47:0] counted;

    ended_okay = 0;
    ended_error = 0;
    falls_before = 0;
    for (int trial = 0; trial < 34; trial++) begin
      real offset;
      realtime last_wait_end;
      realtime first_seen;
      string what;
      offset = 2.05 + 0.3 * trial;
      what = $sformatf("CNT0_LO read, core_rst_n falls %0.2f ns after its address phase", offset);
      queue_counted_frame();
      wait_headers_done();
      read_counter(0, counted, resp, waits);
      check(resp == RESP_OKAY && counted != 0, $sformatf("%s: counter 0 reads %0d before the reset", what, counted));

      id = ahb_post(A_COUNTER, 0, 0);
      wait_address(id);
      check(address_time[id] + offset > $realtime, $sformatf("%s: core reset point already passed", what));
      #(address_time[id] + offset - $realtime);
      core_rst_n = 0;
      #3.0;
      core_rst_n = 1;
      ahb_wait(id);

      // expected outcome from the two edges
      last_wait_end = address_time[id] + 2.0 * waits;
      first_seen = address_time[id] + 2.0 * $ceil(offset / 2.0);
      if (first_seen <= last_wait_end) begin
        check(result_resp[id] == RESP_ERROR && result_data[id] == 0,
              $sformatf("%s, STATUS shows core_ready 0 from %0.1f ns, last wait state ends %0.1f ns: %s with %08x, expected ERROR",
                        what, first_seen - address_time[id], last_wait_end - address_time[id], response_name(result_resp[id]),
                        result_data[id]));
        check(result_waits[id] == int'((first_seen - address_time[id]) / 2.0),
              $sformatf("%s: ERROR after %0d wait states, expected %0d", what, result_waits[id],
                        int'((first_seen - address_time[id]) / 2.0)));
        falls_before++;
      end else begin
        check(result_resp[id] == RESP_OKAY && result_data[id] == counted[31:0],
              $sformatf("%s, after its last wait state: %s with %08x, expected OKAY with %08x", what,
                        response_name(result_resp[id]), result_data[id], counted[31:0]));
        check(result_waits[id] == waits,
              $sformatf("%s: %0d wait states, %0d without the reset", what, result_waits[id], waits));
      end
      ended_okay += result_resp[id] == RESP_OKAY;
      ended_error += result_resp[id] == RESP_ERROR;
      read_okay(A_COUNTER + 12'd4, high);
      check(high[15:0] == counted[47:32], $sformatf("%s: CNT0_HI %04x, expected %04x", what, high[15:0], counted[47:32]));

      wait_core_ready();
      take_table_cleared(what);
    end
    check(falls_before != 0 && falls_before != 34, "core reset sweep of CNT0_LO reaches only one side of the last wait state");
    $display("CNT0_LO reads met by a core reset: %0d of 34 falls seen before the last wait state ended, %0d reads ended with ERROR, %0d OKAY",
             falls_before, ended_error, ended_okay);
  endtask

  task automatic run_core_reset();
    int count;
    int extra;
    int pair;
    int command_id;
    int counter_id;
    int resp;
    logic [127:0] a;
    logic [127:0] b;
    logic [31:0] c;
    logic [3:0] flags;

    install_section();
    run_reset_sections(0);
    check_period(1.0);

    // an install in progress when core_rst_n falls is carried out after the clear
    section("R", count, extra);
    record_at(cursor, pair, a, b, c, flags);
    cursor += 3;
    stage_record(a, b, c);
    command_id = ahb_post(A_CMD, 1, command_word(1, pair));
    counter_id = ahb_post(A_COUNTER, 0, 0);
    wait_transfer_started(counter_id);
    core_rst_n = 0;
    expect_response(command_id, RESP_OKAY, "CMD write just before core_rst_n");
    expect_response(counter_id, RESP_ERROR, "CNT0_LO read waiting when core_rst_n fell");
    ahb_write(A_STAGE, 32'hFFFF_0000, resp);
    check(resp == RESP_ERROR, $sformatf("STAGE write with an install held over a core reset: response %0d", resp));
    check_status("install held over a core reset", 0, 1);
    #30.0;
    core_rst_n = 1;
    wait_core_ready();
    wait_not_busy();
    take_table_cleared("after the clear with an install held");
    check_register(A_CMD, command_word(1, pair), "CMD after the held install");
    expect_section();
    run_headers();
    expect_section();
    counter_section();

    enter_bypass();
    core_reset_in_command();
    core_reset_in_counter_read();
  endtask

  // fabric reset in mid-traffic, then in every cycle of an install
  task automatic first_access(input int kind, input logic [31:0] stage_word, input string what);
    int id;
    int want;
    logic [31:0] value;
    case (kind)
      0: id = ahb_post(A_ID, 0, 0);
      1: id = ahb_post(A_STATUS, 0, 0);
      2: id = ahb_post(A_PLL, 0, 0);
      3: id = ahb_post(A_STAGE, 0, 0);
      4: id = ahb_post(A_READBACK, 0, 0);
      5: id = ahb_post(A_STAGE, 1, 32'h0BAD_0BAD);
      6: id = ahb_post(A_CMD, 1, command_word(2, 16'h001));
      7: id = ahb_post(A_COUNTER, 0, 0);
      default: id = ahb_post(A_COUNTER + 12'd4, 0, 0);
    endcase
    ahb_wait(id);
    want = (kind >= 5 && kind <= 7) ? RESP_ERROR : RESP_OKAY;
    check(result_resp[id] == want,
          $sformatf("%s: first access %0d after fabric reset: response %0d, expected %0d", what, kind,
                    result_resp[id], want));
    value = result_data.exists(id) ? result_data[id] : 32'hDEAD_0000;
    case (kind)
      0: check(value == ID_VALUE, $sformatf("%s: ID reads %08x", what, value));
      1: check(value[0] == 0 && value[3] == 1 && value[2] == 0 && value[4] == 0,
               $sformatf("%s: STATUS reads %08x in the first cycle after fabric reset", what, value));
      2: check(value == 32'h0003_0A00, $sformatf("%s: PLL_CTRL reads %08x", what, value));
      3: check(value == stage_word, $sformatf("%s: STAGE0 reads %08x, expected %08x", what, value, stage_word));
      4, 8: check(value == 0, $sformatf("%s: first access %0d reads %08x, expected 0", what, kind, value));
      default: ;
    endcase
  endtask

  // Fabric reset around the edge that raises a command's request (E1, two edges after the CMD
  // address). The core may still take that request, and must then use the staged operation and
  // pair, so no pair other than the commanded one may change.
  task automatic fabric_reset_in_command(input string what, input real first_offset, input real step,
                                         input int points);
    int pairs [3];
    logic [287:0] kept [3];
    logic [287:0] staged;
    logic [287:0] got;
    int id;
    int applied;
    int untouched;
    int changed;
    realtime request_edge;

    pairs = '{0, 12'h2B5, 12'h008};
    for (int index = 0; index < 3; index++) begin
      kept[index] = seeded_record(20 + index);
      put_pair(pairs[index], kept[index]);
    end
    applied = 0;
    untouched = 0;
    changed = 0;

    for (int point = 0; point < points; point++) begin
      for (int op = 1; op <= 2; op++) begin
        real offset;
        string trial;
        offset = first_offset + step * point;
        trial = $sformatf("%s, op %0d, fabric_rst_n falls %0.2f ns after the request edge", what, op, offset);
        staged = seeded_record(100 + 2 * point + op);
        stage_words(staged);
        id = ahb_post(A_CMD, 1, command_word(op, pairs[1]));
        wait_address(id);
        request_edge = address_time[id] + 2.0;
        check(request_edge + offset > $realtime, $sformatf("%s: fabric reset point already passed", trial));
        #(request_edge + offset - $realtime);
        fabric_reset_pulse(3.0 + (point % 9));
        wait_not_busy();
        check_register(A_CMD, 0, trial);
        if (op == 2) begin
          get_readback(got);
          check(got == 0, $sformatf("%s: READBACK C %08x, expected 0", trial, got[287:256]));
        end

        // every pair keeps its record, except that an install may have reached the commanded one
        for (int index = 0; index < 3; index++) begin
          get_pair(pairs[index], got);
          if (index == 1 && op == 1 && got == staged) begin
            applied++;
          end else begin
            if (index == 1 && op == 1)
              untouched++;
            if (got != kept[index])
              changed++;
            check(got == kept[index],
                  $sformatf("%s: pair %03x holds C %08x A %08x, expected C %08x A %08x%s", trial, pairs[index],
                            got[287:256], got[31:0], kept[index][287:256], kept[index][31:0],
                            got == staged ? " (the staged record)" : ""));
          end
          if (got != kept[index])
            put_pair(pairs[index], kept[index]);
        end
      end
    end
    $display("%s: installs cut at the request edge: %0d applied, %0d never started, %0d records changed wrongly",
             what, applied, untouched, changed);
  endtask

  // CNT0_LO and CNT1_LO read in turn after three frames that are not TCP, which count in event 0
  // and never in event 1. With a core clock slower than the acknowledge crossing (100 MHz here),
  // a snapshot that is not held from its capture cycle on returns the counter of the read before.
  task automatic counters_in_turn(input string what);
    int resp;
    int waits;
    logic [47:0] value;

    for (int frame = 0; frame < 3; frame++)
      queue_counted_frame();
    wait_headers_done();
    for (int read = 0; read < 4; read++) begin
      int index;
      logic [47:0] want;
      index = read % 2;
      want = index == 0 ? 48'd3 : 48'd0;
      read_counter(index, value, resp, waits);
      check(resp == RESP_OKAY && value == want,
            $sformatf("%s: CNT%0d_LO read %0d: %s with counter %0d, expected OKAY with %0d", what, index, read,
                      response_name(resp), value, want));
    end
  endtask

  task automatic run_fabric_reset();
    int count;
    int extra;
    int id;
    int resp;
    int steps;
    int old_position;
    int new_position;
    int after_position;
    int pair;
    int took_new;
    int kept_old;
    longint base;
    realtime start;
    logic [127:0] a;
    logic [127:0] b;
    logic [31:0] c;
    logic [3:0] flags;
    logic [127:0] got_a;
    logic [127:0] got_b;
    logic [31:0] got_c;
    logic [127:0] new_a;
    logic [127:0] new_b;
    logic [31:0] new_c;

    install_section();
    write_okay(A_STAGE, 32'h1234_5678);
    base = accepted_headers;
    queue_headers(count);
    queue_replay(count);
    start = $realtime;
    while (accepted_headers - base < 30 && $realtime - start < 2000.0)
      #2.0;

    // fabric reset with a counter read waiting, headers keep flowing
    id = ahb_post(A_COUNTER, 0, 0);
    wait_transfer_started(id);
    #0.6;
    fabric_reset_pulse(3.0);
    check(jobs.size() > 20, "traffic ended before the fabric reset");
    id = ahb_post(A_STAGE, 1, 32'hBAD0_BAD0);
    ahb_hold_until = fabric_release_cycle + 1;
    first_access(1, 0, "mid-traffic");
    ahb_wait(id);
    first_access(0, 0, "mid-traffic");
    check_register(A_STAGE, 32'h1234_5678, "STAGE0 after a write in fabric reset");
    check_register(A_READBACK + 12'd32, 0, "READBACK8 after fabric reset");
    check_register(A_CMD, 0, "CMD after fabric reset");
    check_register(A_COUNTER + 12'd4, 0, "CNT0_HI after fabric reset");
    check_register(A_PLL, 32'h0003_0A00, "PLL_CTRL after fabric reset");
    wait_core_ready(400.0);
    wait_not_busy();
    check_status("after fabric reset", 1, 0, 0, 0, 1);
    check(jobs.size() > 0, "traffic ended before the register port was back");
    wait_headers_done();
    expect_section();

    // fabric reset at every step of an install, then another install
    old_position = cursor + 1;
    install_section();
    section("R", steps, extra);
    new_position = cursor;
    cursor += 3 * steps;
    section("R", steps, extra);
    after_position = cursor;
    cursor += 3 * steps;
    took_new = 0;
    kept_old = 0;
    for (int step = 0; step < steps; step++) begin
      record_at(new_position + 3 * step, pair, new_a, new_b, new_c, flags);
      wait_not_busy();
      stage_record(new_a, new_b, new_c);
      id = ahb_post(A_CMD, 1, command_word(1, pair));
      wait_transfer_started(id);
      #(0.25 + 1.5 * step);
      fabric_reset_pulse(1.2);
      first_access(step % 9, new_a[31:0], $sformatf("install step %0d", step));
      wait_not_busy();
      read_back(pair, got_a, got_b, got_c);
      record_at(old_position + 3 * step, pair, a, b, c, flags);
      if (got_a == new_a && got_b == new_b && got_c == new_c)
        took_new++;
      else if (got_a == a && got_b == b && got_c == c)
        kept_old++;
      else
        fail($sformatf("install step %0d: pair %03x holds neither the old nor the new record (C %08x)", step, pair,
                       got_c));
      record_at(after_position + 3 * step, pair, a, b, c, flags);
      install(pair, a, b, c);
      read_back(pair, got_a, got_b, got_c);
      check(got_a == a && got_b == b && got_c == c,
            $sformatf("install step %0d: the install after the fabric reset was not applied to pair %03x", step, pair));
    end
    $display("installs cut by a fabric reset: %0d applied, %0d never started", took_new, kept_old);
    counter_section();

    // fabric reset at the request edge, on a 100 MHz core clock and then in PLL bypass
    legal_pll_program(1, 3);
    wait_core_ready();
    take_table_cleared("after the change to div 1");
    counters_in_turn("core clock 100 MHz");
    fabric_reset_in_command("core clock 100 MHz", 0.1, 4.1, 8);
    enter_bypass();
    fabric_reset_in_command("PLL bypass", -0.35, 0.21, 20);
  endtask

  // An install followed one to six fabric cycles later by the write that sets pll_reset, and a
  // STATUS read right behind that write. With cmd_busy 1 there, the pair holds the install after
  // the relock and its table clear.
  task automatic relock_in_command();
    int pair;
    int command_id;
    int pll_id;
    int status_id;
    int id;
    int carried;
    int missed;
    bit busy;
    logic [31:0] pll_value;
    logic [31:0] status;
    logic [287:0] record;
    logic [287:0] got;
    logic [287:0] want;

    pair = 12'h1C6;
    carried = 0;
    missed = 0;
    read_okay(A_PLL, pll_value);
    for (int delay = 1; delay <= 6; delay++) begin
      string what;
      what = $sformatf("install, pll_reset set %0d fabric cycles after the CMD", delay);
      record = seeded_record(400 + delay);
      stage_words(record);
      command_id = ahb_post(A_CMD, 1, command_word(1, pair));
      for (int spacer = 1; spacer < delay; spacer++)
        id = ahb_post(A_ID, 0, 0);
      pll_id = ahb_post(A_PLL, 1, pll_value | 32'h1);
      status_id = ahb_post(A_STATUS, 0, 0);
      expect_response(command_id, RESP_OKAY, {what, ", CMD write"});
      expect_response(pll_id, RESP_OKAY, {what, ", PLL_CTRL write"});
      expect_response(status_id, RESP_OKAY, {what, ", STATUS read"});
      status = result_data.exists(status_id) ? result_data[status_id] : 32'h0;
      busy = status[3];
      check(!status[0], $sformatf("%s: STATUS right after the PLL_CTRL write shows core_ready 1", what));

      write_okay(A_PLL, pll_value);
      wait_core_ready();
      wait_not_busy();
      take_table_cleared(what);
      get_pair(pair, got);
      want = busy ? record : cleared_record(record);
      carried += busy;
      missed += got != want;
      check(got == want, $sformatf("%s, cmd_busy %0d right after it: pair C %08x A %08x, expected C %08x A %08x",
                                   what, busy, got[287:256], got[31:0], want[287:256], want[31:0]));
    end
    $display("installs met by a PLL relock: %0d of 6 in progress, %0d with the wrong outcome", carried, missed);
  endtask

  // STATUS and CMD in the transfer right after the write that sets pll_reset
  task automatic ready_after_pll_reset();
    int pll_id;
    int status_id;
    int command_id;
    logic [31:0] pll_value;

    read_okay(A_PLL, pll_value);
    pll_id = ahb_post(A_PLL, 1, pll_value | 32'h1);
    status_id = ahb_post(A_STATUS, 0, 0);
    expect_response(pll_id, RESP_OKAY, "PLL_CTRL write that sets pll_reset");
    expect_response(status_id, RESP_OKAY, "STATUS read right after the write that sets pll_reset");
    check(result_data.exists(status_id) && result_data[status_id][0] == 0,
          "STATUS read right after the write that sets pll_reset shows core_ready 1");
    write_okay(A_PLL, pll_value);
    wait_core_ready();
    take_table_cleared("after the relock for the STATUS read");

    pll_id = ahb_post(A_PLL, 1, pll_value | 32'h1);
    command_id = ahb_post(A_CMD, 1, command_word(1, 16'h0C3));
    expect_response(pll_id, RESP_OKAY, "PLL_CTRL write that sets pll_reset");
    expect_response(command_id, RESP_ERROR, "CMD write right after the write that sets pll_reset");
    check_status("after the CMD write behind pll_reset", 0, 0);
    write_okay(A_PLL, pll_value);
    wait_core_ready();
    wait_not_busy();
    take_table_cleared("after the relock for the CMD write");
  endtask

  // PLL relock by its reset bit and by core_rst_n
  task automatic run_pll_relock();
    int count;
    int id;
    int counter_id;
    int status_id;
    int resp;
    int waits;
    logic [47:0] value;
    logic [31:0] word;

    install_section();
    run_headers();
    counter_section();
    check_period(1.0);

    // PLL reset bit set while the core runs, with a counter read waiting behind it
    check_register(A_PLL, 32'h0003_0A00, "PLL_CTRL before the relock");
    id = ahb_post(A_PLL, 1, 32'h0003_0A01);
    counter_id = ahb_post(A_COUNTER, 0, 0);
    status_id = ahb_post(A_STATUS, 0, 0);
    expect_response(id, RESP_OKAY, "PLL_CTRL write setting pll_reset");
    expect_response(counter_id, RESP_ERROR, "CNT0_LO read behind the pll_reset write");
    check(result_waits.exists(counter_id) && result_waits[counter_id] == 0,
          $sformatf("CNT0_LO read right after the pll_reset write: %0d wait states before its ERROR",
                    result_waits.exists(counter_id) ? result_waits[counter_id] : -1));
    expect_response(status_id, RESP_OKAY, "STATUS read behind the pll_reset write");
    check(result_data.exists(status_id) && result_data[status_id][0] == 0, "core_ready still 1 after pll_reset was set");

    // accesses while the PLL is held in reset
    #40.0;
    check_status("PLL held in reset", 0, 0, -1, 0, 0);
    ahb_write(A_CMD, command_word(2, 16'h0C3), resp);
    check(resp == RESP_ERROR, $sformatf("CMD write while the PLL is in reset: response %0d", resp));
    read_counter(1, value, resp, waits);
    check(resp == RESP_ERROR && waits == 0,
          $sformatf("CNT1_LO read while the PLL is in reset: response %0d after %0d wait states", resp, waits));
    check_register(A_ID, ID_VALUE, "ID while the PLL is in reset");
    counter_writes_ignored("PLL held in reset");
    write_okay(A_STAGE + 12'd4, 32'h5A5A_0001);
    check_register(A_STAGE + 12'd4, 32'h5A5A_0001, "STAGE1 while the PLL is in reset");
    read_okay(A_READBACK, word);

    // legal divider change, then a release that also tries to change it
    write_okay(A_PLL, 32'h0003_0801);
    check_register(A_PLL, 32'h0003_0801, "PLL_CTRL after a legal divider change");
    check_status("after a legal divider change", 0, 0, -1, 0);
    write_okay(A_PLL, 32'h0003_0C00);

    // headers wait at ingress from the first cycle after the relock
    queue_headers(count);
    check_register(A_PLL, 32'h0003_0800, "PLL_CTRL after a release that also changes div");
    check_status("after an ignored divider change", -1, -1, -1, 1);
    wait_core_ready();
    check_period(1.25);
    take_table_cleared("after the relock");
    check_status("after the relock", 1, 0, 0, 1, 1);

    wait_headers_done();
    install_section();
    run_headers();
    expect_section();

    // a lone core_rst_n pulse returns the divider only while the PLL is held in reset
    write_okay(A_STAGE + 12'd4, 32'h5A5A_0001);
    counter_id = ahb_post(A_COUNTER + 12'd8, 0, 0);
    wait_transfer_started(counter_id);
    core_rst_n = 0;
    expect_response(counter_id, RESP_ERROR, "CNT1_LO read waiting when core_rst_n fell");
    #30.0;
    check_register(A_PLL, 32'h0003_0A00, "PLL_CTRL in core reset");
    check_status("core reset after the relock", 0, 0, -1, 1);
    core_rst_n = 1;
    wait_core_ready();
    check_period(1.0);
    check_register(A_PLL, 32'h0003_0A00, "PLL_CTRL after core reset");
    check_register(A_STAGE + 12'd4, 32'h5A5A_0001, "STAGE1 kept over a core reset");
    check_status("after core reset", 1, 0, 1, 1, 1);
    write_okay(A_STATUS, 32'h14);
    check_status("after clearing the sticky bits", 1, 0, 0, 0, 1);

    install_section();
    run_headers();
    expect_section();
    counter_section();

    ready_after_pll_reset();
    relock_in_command();
  endtask

  // register port transfers, responses and read-backs under load
  task automatic run_registers();
    int count;
    int extra;
    int pair;
    int resp;
    int waits;
    int id;
    int ids [8];
    longint held_before;
    longint left_before;
    logic [47:0] value;
    logic [47:0] previous;
    logic [31:0] word;
    logic [127:0] a;
    logic [127:0] b;
    logic [31:0] c;
    logic [3:0] flags;
    logic [127:0] got_a;
    logic [127:0] got_b;
    logic [31:0] got_c;

    // identity, reset values and sizes
    check_register(A_ID, ID_VALUE, "ID");
    check_register(A_PLL, 32'h0003_0A00, "PLL_CTRL reset value");
    check_register(A_CMD, 0, "CMD reset value");
    check_register(A_READBACK, 0, "READBACK0 reset value");
    check_register(A_COUNTER + 12'd4, 0, "CNT0_HI reset value");
    check_status("after start-up", 1, 0, -1, 0, 1);

    // transfer errors
    ahb_read(A_ID, word, resp, 3'd1);
    check(resp == RESP_ERROR, "16-bit read did not end with ERROR");
    ahb_write(A_STAGE, 32'h1, resp, 3'd0);
    check(resp == RESP_ERROR, "8-bit write did not end with ERROR");
    begin
      logic [11:0] unmapped [10];
      unmapped = '{12'h002, 12'h00E, 12'h034, 12'h03C, 12'h064, 12'h080, 12'h0FC, 12'h100 + 12'(8 * stat_counters),
                   12'h104 + 12'(8 * stat_counters), 12'hFFC};
      foreach (unmapped[index]) begin
        ahb_read(unmapped[index], word, resp);
        check(resp == RESP_ERROR, $sformatf("read of unmapped %03x: response %0d", unmapped[index], resp));
      end
      ahb_write(12'h070, 32'h1, resp);
      check(resp == RESP_ERROR, $sformatf("write of unmapped 070: response %0d", resp));
    end

    // read-only registers ignore writes, idle and busy transfers do nothing
    write_okay(A_ID, 32'h0);
    check_register(A_ID, ID_VALUE, "ID after a write");
    write_okay(A_READBACK, 32'hFFFF_FFFF);
    check_register(A_READBACK, 0, "READBACK0 after a write");
    write_okay(A_COUNTER, 32'hFFFF_FFFF);
    id = ahb_post(A_CMD, 1, command_word(1, 16'h0A8), 3'd2, 2'b01);
    ahb_wait(id);
    check(result_resp[id] == RESP_OKAY && result_waits[id] == 0, "BUSY transfer not OKAY without wait states");
    check_register(A_CMD, 0, "CMD after a BUSY transfer");
    check_status("after a BUSY transfer", 1, 0);

    // a read right after a write returns the written value
    for (int index = 0; index < 9; index++) begin
      ids[0] = ahb_post(A_STAGE + 12'(4 * index), 1, 32'hC0DE_0000 + index);
      ids[1] = ahb_post(A_STAGE + 12'(4 * index), 0, 0);
      ahb_wait(ids[1]);
      check(result_resp[ids[0]] == RESP_OKAY && result_waits[ids[0]] == 0, "STAGE write not OKAY without wait states");
      check(result_resp[ids[1]] == RESP_OKAY && result_data[ids[1]] == 32'hC0DE_0000 + index,
            $sformatf("STAGE%0d read right after its write returns %08x", index, result_data[ids[1]]));
    end

    // PLL_CTRL writes that may not change div or bw
    write_okay(A_PLL, 32'h0003_0C00);
    check_register(A_PLL, 32'h0003_0A00, "PLL_CTRL after a div write while running");
    check_status("after a div write while running", 1, 0, -1, 1);
    write_okay(A_STATUS, 32'h10);
    check_status("after clearing pll_write_ignored", 1, 0, -1, 0);
    write_okay(A_PLL, 32'h0005_0A00);
    check_register(A_PLL, 32'h0003_0A00, "PLL_CTRL after a bw write while running");
    check_status("after a bw write while running", 1, 0, -1, 1);
    write_okay(A_STATUS, 32'h10);
    write_okay(A_PLL, 32'h0003_0A00);
    check_status("after writing the same PLL values", 1, 0, -1, 0);
    check_period(1.0);

    // commands and their errors
    install_section();
    section("R", count, extra);
    record_at(cursor, pair, a, b, c, flags);
    cursor += 3;
    install(pair, a, b, c);
    ahb_write(A_CMD, command_word(0, pair), resp);
    check(resp == RESP_ERROR, "CMD write with op 0 accepted");
    ahb_write(A_CMD, command_word(3, pair), resp);
    check(resp == RESP_ERROR, "CMD write with op 3 accepted");
    check_register(A_CMD, command_word(1, pair), "CMD after refused writes");
    ids[0] = ahb_post(A_CMD, 1, command_word(2, pair));
    ids[1] = ahb_post(A_STATUS, 0, 0);
    ids[2] = ahb_post(A_CMD, 1, command_word(1, 16'h0B0));
    ids[3] = ahb_post(A_STAGE + 12'd32, 1, 32'h0);
    ahb_wait(ids[3]);
    check(result_resp[ids[0]] == RESP_OKAY && result_waits[ids[0]] == 1,
          $sformatf("CMD read-back: response %0d after %0d wait states", result_resp[ids[0]], result_waits[ids[0]]));
    check(result_resp[ids[1]] == RESP_OKAY && result_data[ids[1]][3] == 1, "STATUS right after CMD shows cmd_busy 0");
    check(result_resp[ids[2]] == RESP_ERROR, "CMD write while busy accepted");
    check(result_resp[ids[3]] == RESP_ERROR, "STAGE write while busy accepted");
    wait_not_busy();
    check_register(A_CMD, command_word(2, pair), "CMD after a read-back");
    check_register(A_STAGE + 12'd32, c, "STAGE8 after a refused write");
    read_readback(got_a, got_b, got_c);
    check(got_a == a && got_b == b && got_c == c, "read-back of an idle pair differs from its install");

    // read-backs of the bank-0 pair while headers of other banks fill every slot
    queue_headers(count);
    repeat (4)
      queue_replay(count);
    previous = 0;
    for (int round = 0; round < 4; round++) begin
      repeat (3 + 5 * round) @(posedge fabric_clk);
      held_before = held_slots;
      command(2, pair, resp);
      check(resp == RESP_OKAY, "read-back under load refused");
      check(jobs.size() > 4, "traffic ended before a read-back under load");
      check(held_slots - held_before == 1,
            $sformatf("read-back %0d under full load held %0d slots, expected 1", round, held_slots - held_before));
      read_readback(got_a, got_b, got_c);
      check(got_a == a && got_b == b && got_c == c,
            $sformatf("read-back %0d of pair %03x under load: C %08x, expected %08x", round, pair, got_c, c));

      // a counter snapshot while it counts
      left_before = left_headers;
      read_counter(0, value, resp, waits);
      check(resp == RESP_OKAY && waits <= 16, $sformatf("CNT0_LO under load: response %0d, %0d wait states", resp, waits));
      check(longint'(value) >= left_before && longint'(value) <= accepted_headers && value >= previous,
            $sformatf("CNT0 under load is %0d, headers left %0d, taken %0d", value, left_before, accepted_headers));
      previous = value;
      read_counter(22 % stat_counters, value, resp, waits);
      check(resp == RESP_OKAY, "counter read under load refused");
    end
    wait_headers_done();
    expect_section();
    counter_section();
  endtask

  function automatic real period_now();
    return core_period > 0.0 ? core_period : 1.0;
  endfunction

  initial begin
    errors = 0;
    checks = 0;
    checksum_errors = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "options";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    if (!$value$plusargs("cases=%s", cases_name))
      cases_name = test_name;
    if (!$value$plusargs("core_release_cycles=%d", core_release_cycles))
      core_release_cycles = 200;
    in_tvalid = 0;
    core_rst_n = 0;
    fabric_rst_n = 0;
    test_mode = 0;
    test_pll_bypass = 0;
    scan_en = 0;
    scan_in = '0;
    load_cases();
    $display("run %s, test_clk period %0.3f ns", test_name, period_ns);
    if (test_name == "power_up")
      power_up(core_release_cycles);
    else
      start_up(test_name == "bypass");
    case (test_name)
      "options", "framing", "power_up": run_plain();
      "install": run_install();
      "workload": run_workload();
      "bypass": run_bypass();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "pll_relock": run_pll_relock();
      "registers": run_registers();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

  task automatic finish_run();
    if (latency_max < 0) begin
      fail("no header left the engine");
      latency_min = 0;
      latency_max = 0;
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    $display("%0d headers, %0d checks, %0d failed, %0d of them checksum only", accepted_headers, checks, errors,
             checksum_errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // watchdog
  initial begin
    #400000.0;
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
