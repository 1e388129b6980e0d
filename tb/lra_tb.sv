// Link reassembler testbench

`timescale 1ns/1ps

module lra_tb;

  import lra_bench_pkg::*;

  localparam int StimDepth = 65536;
  localparam int ExpectDepth = 32768;
  localparam int MaxErrors = 25;
  localparam logic [31:0] Magic = 32'h4C524131;

  // Record kinds of the case files
  localparam logic [3:0] StimFrame = 4'd1;
  localparam logic [3:0] StimTrain = 4'd2;
  localparam logic [3:0] StimPayload = 4'd3;
  localparam logic [3:0] StimStrobes = 4'd4;
  localparam logic [3:0] StimReset = 4'd5;
  localparam logic [3:0] StimPhase = 4'd6;
  localparam logic [3:0] StimHeader = 4'd7;
  localparam logic [3:0] StimRepeat = 4'd8;
  localparam logic [3:0] StimEnd = 4'd15;
  localparam logic [7:0] ExpEvent = 8'd1;
  localparam logic [7:0] ExpReadback = 8'd2;
  localparam logic [7:0] ExpBeat = 8'd3;
  localparam logic [7:0] ExpDontCare = 8'd4;
  localparam logic [7:0] ExpMask = 8'd5;
  localparam logic [7:0] ExpHeader = 8'd7;
  localparam logic [7:0] ExpEnd = 8'd15;

  // Ports
  logic clk = 1'b1;
  logic rst_n = 1'b0;
  logic bx_strobe = 1'b0;
  logic orbit_strobe = 1'b0;
  logic [319:0] link_data = '0;
  logic [9:0] link_valid = '0;
  logic [9:0] link_first = '0;
  logic [319:0] out_data;
  logic out_valid;
  logic out_first;
  logic out_last;
  logic out_readback;
  logic scan_en = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  lra dut (.*);

  // Case files
  logic [191:0] stim [StimDepth];
  logic [327:0] expect_mem [ExpectDepth];
  string test_name;
  string case_names [$];
  int case_index = 0;
  real period_ns = FuncPeriod;
  realtime deadline = 0.0;
  int end_cycle = 0;
  int figure_latency = 0;
  bit running = 1'b0;
  int cycle = 0;
  int errors = 0;

  // Failure report
  function automatic void report_error(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
    if (errors >= MaxErrors) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  // Link drivers
  logic [31:0] frame_words [10][16];
  logic [15:0] frame_vmask [10];
  logic [15:0] frame_fmask [10];
  int frame_start [10];
  bit frame_active [10];
  int train_next [10];
  int train_left [10];
  int train_spacing [10];
  int train_step [10];
  logic [11:0] train_crossing [10];
  logic [7:0] train_gen [10];
  logic [3:0] train_type [10];
  logic [15:0] train_vmask [10];
  logic [15:0] train_fmask [10];
  logic [31:0] train_crcxor [10];
  logic [159:0] payload;
  bit payload_valid = 1'b0;

  function automatic void load_frame(int link, logic [3:0] ftype, logic [11:0] crossing, logic [7:0] gen,
                                     logic [15:0] vmask, logic [15:0] fmask, logic [31:0] crcxor,
                                     bit explicit, int start);
    logic [31:0] crc;
    if (frame_active[link] && start - frame_start[link] < 16
        && ((frame_vmask[link] | frame_fmask[link]) >> (start - frame_start[link])) != '0)
      report_error($sformatf("stimulus overlap on link %0d", link));
    frame_words[link][0] = header_word(ftype, link, crossing, gen);
    for (int index = 1; index < 16; index++) frame_words[link][index] = pattern_word(link, crossing, gen, index);
    if (explicit)
      for (int index = 1; index <= 5; index++) frame_words[link][index] = payload[32*(index-1) +: 32];
    crc = 32'hFFFFFFFF;
    for (int index = 0; index < 7; index++) crc = crc_word(crc, frame_words[link][index]);
    frame_words[link][7] = crc ^ crcxor;
    frame_vmask[link] = vmask;
    frame_fmask[link] = fmask;
    frame_start[link] = start;
    frame_active[link] = 1'b1;
  endfunction

  function automatic void start_train(int link, logic [3:0] ftype, logic [11:0] crossing, logic [7:0] gen,
                                      logic [15:0] vmask, logic [15:0] fmask, logic [31:0] crcxor, int count,
                                      int spacing, int step, int start);
    if (train_left[link] > 0) report_error($sformatf("train overlap on link %0d", link));
    train_type[link] = ftype;
    train_crossing[link] = crossing;
    train_gen[link] = gen;
    train_vmask[link] = vmask;
    train_fmask[link] = fmask;
    train_crcxor[link] = crcxor;
    train_left[link] = count;
    train_spacing[link] = spacing;
    train_step[link] = step;
    train_next[link] = start;
  endfunction

  // Strobe and reset drivers
  int strobe_next = -1;
  int strobe_left = 0;
  int strobe_spacing = 2;
  bit strobe_bx = 1'b1;
  bit strobe_orbit_first = 1'b0;
  int reset_start = 0;
  int reset_end = 0;

  // Mirror of the crossing counter for the release-latency figure
  int mirror_counter = 0;
  int mirror_update = -1;
  bit mirror_orbit = 1'b0;
  int release_cycle [3564];

  int sp = 1;

  task automatic drive_inputs(int t);
    logic [191:0] record;
    logic [3:0] kind;
    int length;
    logic [7:0] character;
    string text;

    while (sp < StimDepth) begin
      record = stim[sp];
      kind = record[191:188];
      if (kind == StimEnd || int'(record[187:160]) > t) break;
      if (int'(record[187:160]) < t) report_error($sformatf("stimulus record %0d out of order", sp));
      case (kind)
        StimFrame: begin
          load_frame(int'(record[159:156]), record[155:152], record[151:140], record[139:132], record[131:116],
                     record[115:100], record[99:68], record[64] && payload_valid, t);
          payload_valid = 1'b0;
        end
        StimTrain:
          start_train(int'(record[159:156]), record[155:152], record[151:140], record[139:132], 16'h00FF, 16'h0001,
                      '0, int'(record[131:120]), int'(record[119:112]), int'(record[111:100]), t);
        StimRepeat:
          start_train(int'(record[159:156]), record[155:152], record[151:140], record[139:132], record[131:116],
                      record[115:100], record[99:68], int'(record[67:44]), int'(record[43:36]), int'(record[35:24]), t);
        StimPayload: begin
          payload = record[159:0];
          payload_valid = 1'b1;
        end
        StimStrobes: begin
          if (strobe_left > 0) report_error("strobe train overlap");
          strobe_left = int'(record[159:136]);
          strobe_spacing = int'(record[135:128]);
          strobe_orbit_first = record[127];
          strobe_bx = record[126];
          strobe_next = t;
        end
        StimReset: begin
          length = int'(record[159:144]);
          reset_start = t;
          reset_end = t + length;
          $display("reset at cycle %0d for %0d cycles", t, length);
        end
        StimPhase: begin
          text = "";
          for (int index = 19; index >= 0; index--) begin
            character = record[8*index +: 8];
            if (character != 8'h00) text = $sformatf("%s%c", text, character);
          end
          $display("phase %s at cycle %0d", text, t);
        end
        default: report_error($sformatf("unknown stimulus record %0d", sp));
      endcase
      sp++;
    end

    rst_n = !(t >= reset_start && t < reset_end);

    bx_strobe = 1'b0;
    orbit_strobe = 1'b0;
    if (strobe_left > 0 && t == strobe_next) begin
      bx_strobe = strobe_bx;
      orbit_strobe = strobe_orbit_first;
      strobe_orbit_first = 1'b0;
      strobe_left--;
      strobe_next = t + strobe_spacing;
    end

    // Mirror the counter rule for figures
    if (mirror_update == t) begin
      mirror_counter = (mirror_orbit || mirror_counter == 3563) ? 0 : mirror_counter + 1;
      release_cycle[mirror_counter] = t + 2;
    end
    if (bx_strobe) begin
      mirror_update = t + 1;
      mirror_orbit = orbit_strobe;
    end

    for (int link = 0; link < 10; link++) begin
      if (train_left[link] > 0 && t == train_next[link]) begin
        load_frame(link, train_type[link], train_crossing[link], train_gen[link], train_vmask[link], train_fmask[link],
                   train_crcxor[link], 1'b0, t);
        train_left[link]--;
        train_next[link] = t + train_spacing[link];
        train_crossing[link] = train_crossing[link] + 12'(train_step[link]);
      end
      link_valid[link] = 1'b0;
      link_first[link] = 1'b0;
      link_data[32*link +: 32] = '0;
      if (frame_active[link]) begin
        if (t - frame_start[link] >= 16) begin
          frame_active[link] = 1'b0;
        end else begin
          link_valid[link] = frame_vmask[link][t - frame_start[link]];
          link_first[link] = frame_fmask[link][t - frame_start[link]] && link_valid[link];
          if (link_valid[link]) link_data[32*link +: 32] = frame_words[link][t - frame_start[link]];
        end
      end
    end
  endtask

  // Expected output, expanded from the case file
  int ep = 1;
  logic [319:0] expected [8];
  logic [319:0] expected_mask [8];
  bit expected_active = 1'b0;
  bit expected_readback = 1'b0;
  int expected_start = 0;
  int expected_beats = 0;
  int train_events_left = 0;
  logic [11:0] expected_crossing;
  logic [9:0] expected_missing;
  logic [9:0] expected_desync;
  logic [3:0] expected_links [10];
  logic [7:0] expected_gens [10];
  int dont_care_end = -1;
  int events_checked = 0;
  int readbacks_checked = 0;

  function automatic void build_event();
    logic [31:0] crc;
    logic [31:0] header;
    int link;
    for (int beat = 0; beat < 8; beat++) expected[beat] = '0;
    expected[0][11:0] = expected_crossing;
    expected[0][21:12] = expected_missing;
    expected[0][31:22] = expected_desync;
    for (int position = 0; position < 10; position++) begin
      if (!expected_missing[position]) begin
        link = int'(expected_links[position]);
        header = header_word(4'h1, link, expected_crossing, expected_gens[position]);
        expected[0][32 + 20*position +: 20] = header[31:12];
        for (int beat = 1; beat <= 6; beat++)
          expected[beat][32*position +: 32] = pattern_word(link, expected_crossing, expected_gens[position], beat);
      end
    end
    crc = 32'hFFFFFFFF;
    for (int beat = 0; beat < 7; beat++) crc = crc_beat(crc, expected[beat]);
    expected[7][31:0] = crc;
    expected[7][32] = (expected_missing == '0);
    expected[7][33] = (expected_desync != '0);
  endfunction

  function automatic void load_expected(int t);
    logic [327:0] record;
    while (ep < ExpectDepth) begin
      record = expect_mem[ep];
      if (record[327:320] == ExpEnd || int'(record[27:0]) > t) break;
      if (int'(record[27:0]) < t) report_error($sformatf("expected record %0d out of order", ep));
      if (expected_active && record[327:320] != ExpDontCare)
        report_error($sformatf("expected record %0d overlaps the previous frame", ep));
      case (record[327:320])
        ExpEvent: begin
          for (int beat = 0; beat < 8; beat++) expected_mask[beat] = '0;
          expected_active = 1'b1;
          expected_readback = 1'b0;
          expected_start = t;
          expected_beats = int'(record[63:60]);
          expected_crossing = record[39:28];
          expected_missing = record[49:40];
          expected_desync = record[59:50];
          for (int position = 0; position < 10; position++) begin
            expected_links[position] = record[96 + 4*position +: 4];
            expected_gens[position] = record[136 + 8*position +: 8];
          end
          train_events_left = int'(record[227:216]) - 1;
          build_event();
          if (record[228] && expected[7][31:0] != record[95:64])
            report_error($sformatf("bench and model disagree on the CRC of crossing %0d: %h vs %h",
                                   expected_crossing, expected[7][31:0], record[95:64]));
        end
        ExpReadback: begin
          for (int beat = 0; beat < 8; beat++) expected_mask[beat] = '0;
          expected_active = 1'b1;
          expected_readback = 1'b1;
          expected_start = t;
          expected_beats = int'(record[63:60]);
          train_events_left = 0;
          for (int beat = 0; beat < 8; beat++) begin
            ep++;
            if (expect_mem[ep][327:320] != ExpBeat) report_error("readback record without its beats");
            expected[beat] = expect_mem[ep][319:0];
          end
          if (ep + 1 < ExpectDepth && expect_mem[ep + 1][327:320] == ExpMask) begin
            for (int beat = 0; beat < 8; beat++) begin
              ep++;
              expected_mask[beat] = expect_mem[ep][319:0];
            end
          end
        end
        ExpDontCare: dont_care_end = int'(record[55:28]);
        default: report_error($sformatf("unknown expected record %0d", ep));
      endcase
      ep++;
    end
  endfunction

  function automatic string describe(int beat, logic [319:0] seen, logic [319:0] want);
    string text;
    text = "";
    for (int lane = 0; lane < 10; lane++)
      if (seen[32*lane +: 32] != want[32*lane +: 32])
        text = {text, $sformatf(" bits %0d:%0d expected %h seen %h;", 32*lane + 31, 32*lane,
                                want[32*lane +: 32], seen[32*lane +: 32])};
    return text;
  endfunction

  // Check the outputs of cycle t against the expectation
  function automatic void check_expected(int t);
    int beat;
    string what;
    if (expected_active && t == expected_start + 8 && train_events_left > 0) begin
      expected_start = t;
      expected_crossing = expected_crossing + 12'd4;
      train_events_left--;
      build_event();
    end else if (expected_active && t >= expected_start + expected_beats) begin
      expected_active = 1'b0;
    end
    load_expected(t);

    if (expected_active) begin
      beat = t - expected_start;
      what = expected_readback ? "readback" : $sformatf("event of crossing %0d", expected_crossing);
      if (!out_valid || out_first != (beat == 0) || out_last != (beat == 7) || out_readback != expected_readback)
        report_error($sformatf("%s beat %0d: controls valid/first/last/readback seen %b%b%b%b", what, beat,
                               out_valid, out_first, out_last, out_readback));
      else if ((out_data & ~expected_mask[beat]) != (expected[beat] & ~expected_mask[beat]))
        report_error($sformatf("%s beat %0d:%s", what, beat,
                               describe(beat, out_data & ~expected_mask[beat], expected[beat] & ~expected_mask[beat])));
      if (beat == expected_beats - 1) begin
        if (expected_readback) readbacks_checked++;
        else events_checked++;
      end
    end else if (t > dont_care_end) begin
      if (out_valid || out_first || out_last || out_readback)
        report_error($sformatf("output where none is expected: valid/first/last/readback %b%b%b%b, bits 11:0 %h",
                               out_valid, out_first, out_last, out_readback, out_data[11:0]));
      else if (out_data != '0)
        report_error("out_data not zero between frames");
    end
  endfunction

  // Protocol rules checked from the outputs alone
  int frame_beat = -1;
  bit frame_readback = 1'b0;
  logic [31:0] frame_crc;

  function automatic void check_protocol(int t);
    if (t >= reset_start && t <= reset_start + 2) begin
      frame_beat = -1;
      return;
    end
    if (out_valid) begin
      if (out_first) begin
        if (frame_beat >= 0) report_error($sformatf("out_first inside a frame at beat %0d", frame_beat + 1));
        frame_beat = 0;
        frame_readback = out_readback;
        frame_crc = 32'hFFFFFFFF;
      end else if (frame_beat < 0) begin
        report_error("out_valid without out_first");
        return;
      end else begin
        frame_beat++;
      end
      if (out_readback != frame_readback) report_error("out_readback changes inside a frame");
      if (out_last != (frame_beat == 7)) report_error($sformatf("out_last on beat %0d", frame_beat));
      if (frame_beat == 0 && !frame_readback && out_data[319:232] != '0) report_error("event beat 0 bits 319:232 not zero");
      if (frame_beat < 7) begin
        frame_crc = crc_beat(frame_crc, out_data);
      end else begin
        if (out_data[31:0] != frame_crc) report_error($sformatf("beat 7 CRC %h, CRC of beats 0 to 6 is %h", out_data[31:0], frame_crc));
        if (out_data[319:34] != '0 || (frame_readback && out_data[33:32] != '0)) report_error("beat 7 upper bits not zero");
        frame_beat = -1;
      end
    end else begin
      if (frame_beat >= 0) report_error($sformatf("frame ends after %0d beats", frame_beat + 1));
      frame_beat = -1;
    end
  endfunction

  // Figures
  int last_event_cycle = -1;
  logic [11:0] last_event_crossing;
  longint train_spacing_sum = 0;
  int train_spacing_count = 0;
  int first_event_cycle = -1;
  int event_count = 0;
  int worst_latency = -1;

  function automatic void measure(int t);
    int latency;
    logic [11:0] crossing;
    if (!(out_valid && out_first && !out_readback)) return;
    crossing = out_data[11:0];
    if (last_event_cycle >= 0 && crossing == last_event_crossing + 12'd4) begin
      train_spacing_sum += t - last_event_cycle;
      train_spacing_count++;
    end
    if (first_event_cycle < 0) first_event_cycle = t;
    last_event_cycle = t;
    last_event_crossing = crossing;
    event_count++;
    if (figure_latency > 0) begin
      latency = t - release_cycle[(int'(crossing) + figure_latency) % 3564];
      if (latency > worst_latency) worst_latency = latency;
    end
  endfunction

  // Finish a case, then start the next one or end the run
  task automatic finish_case();
    if (expect_mem[ep][327:320] != ExpEnd) report_error($sformatf("expected record %0d never reached", ep));
    if (expected_active) report_error("run ends inside an expected frame");
    $display("checked %0d events and %0d readback frames in %0d cycles", events_checked, readbacks_checked, cycle);
    if (figure_latency > 0) begin
      if (train_spacing_count > 0)
        $display("FIGURE cycles_per_event %0.3f", real'(train_spacing_sum) / real'(train_spacing_count));
      else
        report_error("no event spacing measured");
      $display("FIGURE release_latency_cycles %0d", worst_latency);
      if (event_count > 1)
        $display("mean spacing with the orbit gap included: %0.3f cycles over %0d events",
                 real'(last_event_cycle - first_event_cycle) / real'(event_count - 1), event_count);
    end
    case_index++;
    if (case_index < case_names.size()) begin
      start_case();
      return;
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Load a case and clear what the last one left in the drivers, checkers and figures
  task automatic start_case();
    bit reset_first;
    cycle = 0;
    test_name = case_names[case_index];

    // Read the case files
    for (int index = 0; index < StimDepth; index++) stim[index] = '0;
    for (int index = 0; index < ExpectDepth; index++) expect_mem[index] = '0;
    $readmemh({"tests/cases/", test_name, ".stim.hex"}, stim);
    $readmemh({"tests/cases/", test_name, ".expect.hex"}, expect_mem);
    if (stim[0][191:188] != StimHeader || stim[0][31:0] != Magic || expect_mem[0][327:320] != ExpHeader
        || expect_mem[0][31:0] != Magic) begin
      $display("case files of %s missing or unreadable", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    end_cycle = int'(stim[0][187:160]);
    figure_latency = int'(stim[0][43:32]);

    // A later case relies on its own reset, because the block keeps the state that the last case left
    reset_first = 1'b0;
    for (int index = 1; index < StimDepth && stim[index][191:188] != StimEnd && stim[index][187:160] == '0; index++)
      if (stim[index][191:188] == StimReset) reset_first = 1'b1;
    if (case_index > 0 && !reset_first) report_error($sformatf("case %s does not begin with a reset", test_name));

    // Clear the drivers, checkers and figures
    sp = 1;
    ep = 1;
    payload_valid = 1'b0;
    for (int link = 0; link < 10; link++) begin
      frame_active[link] = 1'b0;
      train_left[link] = 0;
    end
    strobe_next = -1;
    strobe_left = 0;
    strobe_spacing = 2;
    strobe_bx = 1'b1;
    strobe_orbit_first = 1'b0;
    reset_start = 0;
    reset_end = 0;
    mirror_counter = 0;
    mirror_update = -1;
    mirror_orbit = 1'b0;
    expected_active = 1'b0;
    expected_readback = 1'b0;
    train_events_left = 0;
    dont_care_end = -1;
    events_checked = 0;
    readbacks_checked = 0;
    frame_beat = -1;
    last_event_cycle = -1;
    train_spacing_sum = 0;
    train_spacing_count = 0;
    first_event_cycle = -1;
    event_count = 0;
    worst_latency = -1;
    deadline = $realtime + (end_cycle + 500) * period_ns;
    $display("test %s: %0d cycles", test_name, end_cycle);
  endtask

  // Per cycle: drive inputs and check outputs on the falling edge
  always @(negedge clk) begin
    if (running) begin
      drive_inputs(cycle);
      check_protocol(cycle);
      check_expected(cycle);
      measure(cycle);
      if (cycle >= end_cycle) finish_case();
      else cycle++;
    end
  end

  // Run the cases of +test, which may name several, one after another
  initial begin
    int comma;
    string names;
    if ($value$plusargs("period_ns=%f", period_ns)) $display("clock period %0.3f ns", period_ns);
    if (!$value$plusargs("test=%s", names)) begin
      $display("no +test given");
      $display("BENCH FAIL");
      $finish;
    end

    // Split the case list at its commas
    forever begin
      comma = -1;
      for (int index = 0; index < names.len(); index++)
        if (comma < 0 && names[index] == ",") comma = index;
      if (comma < 0) break;
      case_names.push_back(names.substr(0, comma - 1));
      names = names.substr(comma + 1, names.len() - 1);
    end
    case_names.push_back(names);
    start_case();

    // Run the clock, and stop a case that outlives its length
    fork
      forever #(period_ns / 2.0) clk = ~clk;
      forever begin
        #(100.0 * period_ns);
        if ($realtime > deadline) begin
          $display("watchdog: run did not finish");
          $display("BENCH FAIL");
          $finish;
        end
      end
    join_none
    running = 1'b1;
  end

endmodule
