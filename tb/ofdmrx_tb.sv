`timescale 1ns / 1ps

module ofdmrx_tb;

  localparam real SAMPLE_PERIOD_NS = 187.5;
  localparam real SAMPLE_INPUT_DELAY_NS = 30.0;
  localparam real HOST_PERIOD_NS = 40.0;
  localparam real HOST_INPUT_DELAY_NS = 10.0;
  localparam real POWER_ON_RESET_NS = 1000.0;
  localparam real CORE_RESET_NS = 2000.0;
  localparam int HOST_RESET_CYCLES = 25;
  localparam int LONG_HOST_RESET_CYCLES = 9000;
  localparam int SYMBOL_CYCLES_LIMIT = 15900;
  localparam int RESET_REACH_CYCLES = 4;
  localparam int READY_LOW_CYCLES = 3;
  localparam real OUTPUT_VALID_NS = 15.0;
  localparam real SCAN_PERIOD_NS = 40.0;
  localparam real SCAN_MODE_NS = 4000.0;
  localparam int MAX_BIT_COUNT = 336;
  localparam int ERROR_LIMIT = 30;
  localparam real ERROR_GRACE_NS = 200000.0;
  localparam real WATCHDOG_MARGIN_NS = 300000.0;
  localparam real REGS_WATCHDOG_NS = 1500000.0;
  localparam int LOAD_DEPTH = 1 << 17;
  localparam logic [35:0] UNWRITTEN = '1;
  localparam int EXPECTED_BYTES = 1 << 16;
  localparam int EXPECTED_PACKETS = 1 << 12;

  localparam int CHANNELS = 4;
  localparam int REPORTS = 4;
  localparam int READS = 5;
  localparam int STREAMS = 6;

  localparam logic [7:0] WRITE_HEADER = 8'hA1;
  localparam logic [7:0] READ_HEADER = 8'hA2;
  localparam logic [7:0] BIST_HEADER = 8'hA3;
  localparam logic [7:0] READ_DATA_TYPE = 8'h60;
  localparam logic [7:0] REPORT_TYPE = 8'h70;
  localparam int REPORT_LENGTH = 51;

  localparam logic [7:0] ID_ADDRESS = 8'h00;
  localparam logic [7:0] CHAN_EN_ADDRESS = 8'h01;
  localparam logic [7:0] OPTION_ADDRESS = 8'h02;
  localparam logic [7:0] BLANK_THR_ADDRESS = 8'h03;
  localparam logic [7:0] STF_THR_ADDRESS = 8'h04;
  localparam logic [7:0] SOFT_SHIFT_ADDRESS = 8'h05;
  localparam logic [7:0] BIST_STATUS_ADDRESS = 8'h08;
  localparam logic [7:0] FRAMES_ADDRESS = 8'h10;
  localparam logic [7:0] HDR_ERRORS_ADDRESS = 8'h14;
  localparam logic [7:0] BLANKED_ADDRESS = 8'h18;
  localparam real COUNTER_SETTLE_NS = 10000.0;
  localparam realtime PRE_RESET_NS = 200.0;
  localparam logic [15:0] CHIP_ID = 16'h0FD4;
  localparam logic [15:0] BIST_DONE = 16'h1000;
  localparam logic [15:0] BIST_RUNNING = 16'h2000;

  // pads
  logic core_clk_i = 1'b0;
  logic core_rst_n_i = 1'b1;
  logic smp_clk_i = 1'b1;
  logic smp_sync_i = 1'b1;
  logic [11:0] smp_data_i = '0;
  logic host_clk_i = 1'b0;
  logic host_rst_n_i = 1'b1;
  logic host_rx_valid_i = 1'b0;
  logic [7:0] host_rx_data_i = '0;
  logic test_mode_i = 1'b0;
  logic scan_en_i = 1'b0;
  wire host_rx_ready_o;
  wire host_tx_valid_o;
  wire host_tx_sop_o;
  wire [7:0] host_tx_data_o;
  wire mbist_done_o;
  wire mbist_pass_o;

  ofdmrx_chip dut (
    .core_clk_i(core_clk_i),
    .core_rst_n_i(core_rst_n_i),
    .smp_clk_i(smp_clk_i),
    .host_clk_i(host_clk_i),
    .host_rst_n_i(host_rst_n_i),
    .test_mode_i(test_mode_i),
    .scan_en_i(scan_en_i),
    .smp_sync_i(smp_sync_i),
    .smp_data_i(smp_data_i),
    .host_rx_valid_i(host_rx_valid_i),
    .host_rx_data_i(host_rx_data_i),
    .host_rx_ready_o(host_rx_ready_o),
    .host_tx_valid_o(host_tx_valid_o),
    .host_tx_sop_o(host_tx_sop_o),
    .host_tx_data_o(host_tx_data_o),
    .mbist_done_o(mbist_done_o),
    .mbist_pass_o(mbist_pass_o)
  );

  // run state
  string test_name = "";
  string case_dir = "";
  real period_ns = 7.518;
  real core_half_ns = 7.518 / 2.0;
  real watchdog_ns = 0.0;
  int error_count = 0;
  bit finished = 1'b0;
  bit vectors_loaded = 1'b0;
  bit outputs_checked = 1'b0;

  // vectors
  logic [35:0] load_buffer [LOAD_DEPTH];
  int load_count = 0;
  logic [24:0] sample_word [LOAD_DEPTH];
  int sample_count = 0;
  logic [23:0] cfg_entry [$];
  int cfg_section_first [$];
  int cfg_section_size [$];
  int cfg_section_next = 0;
  logic [31:0] symbol_end [$];
  logic [7:0] work_packet [$];
  logic [7:0] expected_data [STREAMS][EXPECTED_BYTES];
  int expected_first [STREAMS][EXPECTED_PACKETS];
  int expected_size [STREAMS][EXPECTED_PACKETS];
  int expected_packets [STREAMS];
  int expected_bytes [STREAMS];
  int expected_next [STREAMS];
  int expected_resync [STREAMS];
  logic [11:0] expected_flags = '1;
  bit expected_pass = 1'b1;

  // host receiver
  logic [7:0] rx_packet [$];
  int rx_length = 0;
  bit rx_active = 1'b0;
  bit rx_cut = 1'b0;
  bit rx_skip = 1'b0;
  bit rx_need_sop = 1'b1;
  int rx_cut_age = 0;
  real rx_sop_time = 0.0;
  real last_host_rise = 0.0;
  real last_core_rise = 0.0;
  real last_mode_change = 0.0;
  int report_bytes = 0;
  int report_starts = 0;
  int received_count [STREAMS];
  real data_sop_time [CHANNELS][EXPECTED_PACKETS];
  int data_packets [CHANNELS];

  // data packets lost to a host reset
  real symbol_end_ns [CHANNELS][EXPECTED_PACKETS];
  real host_fall_ns = 0.0;
  real host_rise_ns = 0.0;
  int dropped_packets [CHANNELS];
  int owed_drops [CHANNELS];

  // host link checks
  bit ready_seen = 1'b0;
  int release_edges = 0;
  int host_reset_samples = 0;
  int core_reset_samples = 0;
  bit done_must_fall = 1'b0;
  bit report_owed = 1'b0;
  bit resend_allowed = 1'b0;

  // register reads
  logic [40:0] read_check [$];
  int read_floor [$];
  int report_floor = 0;
  int reads_answered = 0;
  logic [15:0] last_read_value = '0;
  logic [15:0] shadow [256];
  logic [7:0] tx_bytes [$];
  bit tx_ready = 1'b0;
  bit model_reads = 1'b0;
  logic [31:0] meta [4];
  logic [19:0] host_step [$];

  // sample slots
  int current_slot = 0;

  // register map
  function automatic logic [15:0] field_mask(input logic [7:0] address);
    case (address)
      CHAN_EN_ADDRESS, OPTION_ADDRESS: return 16'h000F;
      BLANK_THR_ADDRESS: return 16'h00FF;
      STF_THR_ADDRESS: return 16'h007F;
      SOFT_SHIFT_ADDRESS: return 16'h001F;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [15:0] reset_value(input logic [7:0] address);
    case (address)
      ID_ADDRESS: return CHIP_ID;
      BLANK_THR_ADDRESS: return 16'h0018;
      STF_THR_ADDRESS: return 16'h0028;
      SOFT_SHIFT_ADDRESS: return 16'h0012;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic bit is_read_only(input logic [7:0] address);
    return address == ID_ADDRESS || address == BIST_STATUS_ADDRESS || (address >= 8'h10 && address <= 8'h1B);
  endfunction

  task automatic reset_shadow();
    for (int address = 0; address < 256; address++) shadow[address] = reset_value(8'(address));
  endtask

  // packet layout
  function automatic int packet_length(input logic [7:0] first, input int size, input logic [15:0] bit_count);
    logic [3:0] kind = first[7:4];
    if (kind >= 4'h1 && kind <= 4'h5 && first[3:0] >= 4'(CHANNELS)) return 0;
    case (kind)
      4'h1, 4'h2: begin
        if (size < 4) return -1;
        if (bit_count > 16'(MAX_BIT_COUNT)) return 0;
        return 4 + (int'(bit_count) + 7) / 8;
      end
      4'h3: return 5;
      4'h4: return 6;
      4'h5: return 2;
      default: ;
    endcase
    if (first == READ_DATA_TYPE) return 4;
    if (first == REPORT_TYPE) return REPORT_LENGTH;
    return 0;
  endfunction

  function automatic int stream_of(input logic [7:0] first);
    if (first[7:4] >= 4'h1 && first[7:4] <= 4'h5) return int'(first[3:0]);
    if (first == REPORT_TYPE) return REPORTS;
    return READS;
  endfunction

  function automatic string stream_name(input int stream);
    if (stream < CHANNELS) return $sformatf("channel %0d", stream);
    return stream == REPORTS ? "BIST reports" : "read data";
  endfunction

  function automatic string rx_text();
    string text = "";
    for (int i = 0; i < rx_packet.size() && i < 8; i++) text = {text, $sformatf(" %02x", rx_packet[i])};
    if (rx_packet.size() > 8) text = {text, " ..."};
    return text;
  endfunction

  function automatic string expected_text(input int stream, input int index);
    string text = "";
    int first = expected_first[stream][index];
    for (int i = 0; i < expected_size[stream][index] && i < 8; i++) text = {text, $sformatf(" %02x", expected_data[stream][first + i])};
    if (expected_size[stream][index] > 8) text = {text, " ..."};
    return text;
  endfunction

  function automatic int difference(input int stream, input int index);
    int first = expected_first[stream][index];
    int size = expected_size[stream][index];
    for (int i = 0; i < size && i < rx_packet.size(); i++) begin
      if (rx_packet[i] != expected_data[stream][first + i]) return i;
    end
    if (size != rx_packet.size()) return size < rx_packet.size() ? size : rx_packet.size();
    return -1;
  endfunction

  function automatic string mismatch_text(input int stream, input int index, input int offset);
    int first = expected_first[stream][index];
    string text = $sformatf("%s packet %0d mismatch at byte %0d", stream_name(stream), index, offset);
    if (offset < rx_packet.size() && offset < expected_size[stream][index])
      text = {text, $sformatf(" (expected %02x, got %02x)", expected_data[stream][first + offset], rx_packet[offset])};
    else
      text = {text, $sformatf(" (expected %0d bytes, got %0d)", expected_size[stream][index], rx_packet.size())};
    return {text, "; expected", expected_text(stream, index), "; got", rx_text()};
  endfunction

  // verdict
  // a failing run goes on for a while to show what follows, then ends
  task automatic fail(input string message);
    error_count++;
    if (error_count <= ERROR_LIMIT) $display("ERROR at %0.1f ns in %s: %s", $realtime, test_name, message);
    if (error_count == 1 && vectors_loaded) begin
      fork
        begin
          #(ERROR_GRACE_NS);
          finish_run();
        end
      join_none
    end
    if (error_count == ERROR_LIMIT) begin
      $display("error limit reached");
      finish_run();
    end
  endtask

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    for (int stream = 0; stream < STREAMS; stream++)
      $display("%s: %0d packets received, %0d expected", stream_name(stream), received_count[stream], expected_packets[stream]);
    $display("%0d errors at %0.1f ns", error_count, $realtime);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // vector files
  task automatic load_file(input string name, output bit found);
    string path = {case_dir, "/", name};
    int descriptor = $fopen(path, "r");
    load_count = 0;
    found = descriptor != 0;
    if (!found) begin
      fail($sformatf("vector file %s is missing", path));
      return;
    end
    $fclose(descriptor);
    for (int i = 0; i < LOAD_DEPTH; i++) load_buffer[i] = UNWRITTEN;
    $readmemh(path, load_buffer);
    while (load_count < LOAD_DEPTH && load_buffer[load_count] != UNWRITTEN) load_count++;
    if (load_count == 0) fail($sformatf("vector file %s is empty", path));
    if (load_count == LOAD_DEPTH) fail($sformatf("vector file %s has more than %0d lines", path, LOAD_DEPTH - 1));
  endtask

  task automatic load_samples();
    bit found;
    load_file("smp.hex", found);
    sample_count = load_count;
    for (int slot = 0; slot < sample_count; slot++) begin
      if (load_buffer[slot][35:25] != 0) begin
        fail($sformatf("smp.hex line %0d is wider than 25 bits", slot + 1));
        break;
      end
      if (load_buffer[slot][24] != (slot % 4 == 0)) begin
        fail($sformatf("smp.hex line %0d has smp_sync_i %0d for channel %0d", slot + 1, load_buffer[slot][24], slot % 4));
        break;
      end
      sample_word[slot] = load_buffer[slot][24:0];
    end
  endtask

  task automatic load_configuration();
    bit found;
    load_file("cfg.hex", found);
    if (!found) return;
    cfg_section_first.push_back(0);
    for (int line = 0; line < load_count; line++) begin
      if (load_buffer[line][35:24] != 0) begin
        fail($sformatf("cfg.hex line %0d is wider than 24 bits", line + 1));
        return;
      end
      if (load_buffer[line][23:0] == 24'hFFFFFF) begin
        cfg_section_size.push_back(cfg_entry.size() - cfg_section_first[$]);
        if (line + 1 < load_count) cfg_section_first.push_back(cfg_entry.size());
      end else begin
        cfg_entry.push_back(load_buffer[line][23:0]);
      end
    end
    if (load_buffer[load_count - 1][23:0] != 24'hFFFFFF) fail("cfg.hex does not end with FFFFFF");
  endtask

  task automatic store_expected(input int file_stream, input string name);
    logic [7:0] first = work_packet[0];
    int length = packet_length(first, work_packet.size(), work_packet.size() >= 4 ? {work_packet[2], work_packet[3]} : 16'h0);
    int stream = stream_of(first);
    if (length != work_packet.size()) begin
      fail($sformatf("%s holds a packet of type %02x with %0d bytes, which its header does not give", name, first, work_packet.size()));
      return;
    end
    if ((file_stream < CHANNELS) != (stream < CHANNELS) || (file_stream < CHANNELS && stream != file_stream)) begin
      fail($sformatf("%s holds a packet of type %02x, which belongs to another file", name, first));
      return;
    end
    if (expected_packets[stream] == EXPECTED_PACKETS || expected_bytes[stream] + work_packet.size() > EXPECTED_BYTES) begin
      fail($sformatf("%s holds more than the bench can store", name));
      return;
    end
    expected_first[stream][expected_packets[stream]] = expected_bytes[stream];
    expected_size[stream][expected_packets[stream]] = work_packet.size();
    expected_packets[stream]++;
    foreach (work_packet[i]) begin
      expected_data[stream][expected_bytes[stream]] = work_packet[i];
      expected_bytes[stream]++;
    end
  endtask

  task automatic load_expected(input int file_stream, input string name);
    bit found;
    load_file(name, found);
    if (!found) return;
    work_packet.delete();
    for (int line = 0; line < load_count; line++) begin
      logic [35:0] value = load_buffer[line];
      if (value == 36'hFFF) begin
        if (line + 1 != load_count) fail($sformatf("%s has lines after its terminator", name));
        if (work_packet.size() > 0) store_expected(file_stream, name);
        return;
      end
      if (value[35:9] != 0) begin
        fail($sformatf("%s line %0d is not a sop flag and a byte", name, line + 1));
        return;
      end
      if (value[8]) begin
        if (work_packet.size() > 0) store_expected(file_stream, name);
        work_packet.delete();
      end else if (work_packet.size() == 0) begin
        fail($sformatf("%s line %0d continues no packet", name, line + 1));
        return;
      end
      work_packet.push_back(value[7:0]);
    end
    fail($sformatf("%s does not end with FFF", name));
  endtask

  task automatic load_symbol_ends();
    bit found;
    load_file("sym_end.hex", found);
    if (!found) return;
    for (int line = 0; line < load_count; line++) begin
      logic [35:0] value = load_buffer[line];
      if (value == 36'hFFFFFFFF) begin
        if (line + 1 != load_count) fail("sym_end.hex has lines after its terminator");
        return;
      end
      if (value[35:32] != 0 || value[29:24] != 0 || int'(value[23:0]) % 4 != int'(value[31:30])) begin
        fail($sformatf("sym_end.hex line %0d is not a channel and one of its slots", line + 1));
        return;
      end
      symbol_end.push_back(value[31:0]);
    end
    fail("sym_end.hex does not end with FFFFFFFF");
  endtask

  task automatic load_meta();
    bit found;
    load_file("meta.hex", found);
    if (!found) return;
    if (load_count != 4 || load_buffer[0][35:32] != 0 || load_buffer[1][35:32] != 0 || load_buffer[2][35:32] != 0 || load_buffer[3][35:32] != 0) begin
      fail("meta.hex does not hold four 32-bit words");
      return;
    end
    for (int i = 0; i < 4; i++) meta[i] = load_buffer[i][31:0];
    if (int'(meta[3]) != sample_count) fail($sformatf("meta.hex gives %0d sample slots, smp.hex holds %0d", meta[3], sample_count));
  endtask

  task automatic load_host_steps();
    bit found;
    load_file("host.hex", found);
    if (!found) return;
    for (int line = 0; line < load_count; line++) begin
      logic [35:0] value = load_buffer[line];
      if (value == 36'hFFFFF) begin
        if (line + 1 != load_count) fail("host.hex has lines after its terminator");
        return;
      end
      if (value[35:19] != 0 || (value[18:16] == 3'd0 && value[15:8] != 0)) begin
        fail($sformatf("host.hex line %0d is not a step", line + 1));
        return;
      end
      host_step.push_back(value[19:0]);
    end
    fail("host.hex does not end with FFFFF");
  endtask

  function automatic int find_kind(input int stream, input logic [3:0] kind, input int occurrence);
    int seen = 0;
    for (int i = 0; i < expected_packets[stream]; i++) begin
      if (expected_data[stream][expected_first[stream][i]][7:4] == kind) begin
        if (seen == occurrence) return i;
        seen++;
      end
    end
    return -1;
  endfunction

  task automatic load_vectors();
    load_samples();
    load_configuration();
    for (int channel = 0; channel < CHANNELS; channel++) load_expected(channel, $sformatf("exp_ch%0d.hex", channel));
    load_expected(REPORTS, "exp_misc.hex");
    load_symbol_ends();
    load_meta();
    if (test_name == "regs") load_host_steps();
    if (expected_packets[REPORTS] > 0) begin
      int first = expected_first[REPORTS][0];
      expected_flags = {expected_data[REPORTS][first + 1][3:0], expected_data[REPORTS][first + 2]};
      expected_pass = &expected_flags;
    end else begin
      fail("exp_misc.hex holds no BIST report");
    end
  endtask

  // tolerant prefixes of the runs with a reset or a BIST in mid-frame
  task automatic set_resync_points();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int index = 0;
      if (test_name == "core_reset") index = find_kind(channel, 4'h3, 1);
      if (test_name == "bist_packet") index = find_kind(channel, 4'h5, 0);
      if (index < 0) fail($sformatf("exp_ch%0d.hex holds no packet to resynchronise on", channel));
      expected_resync[channel] = index < 0 ? 0 : index;
    end
  endtask

  // The end of the symbol behind each expected data packet, from sym_end.hex,
  // where that file lists every payload symbol of the channel.
  task automatic map_symbol_ends();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int ends [$];
      int data = 0;
      foreach (symbol_end[i]) if (int'(symbol_end[i][31:30]) == channel) ends.push_back(int'(symbol_end[i][23:0]));
      for (int i = 0; i < expected_packets[channel]; i++) begin
        logic [3:0] kind = expected_data[channel][expected_first[channel][i]][7:4];
        symbol_end_ns[channel][i] = -1.0;
        if (kind != 4'h1 && kind != 4'h2) continue;
        if (data < ends.size()) symbol_end_ns[channel][i] = real'(ends[data]) * SAMPLE_PERIOD_NS + SAMPLE_PERIOD_NS / 2.0;
        data++;
      end
      if (data != ends.size()) begin
        for (int i = 0; i < expected_packets[channel]; i++) symbol_end_ns[channel][i] = -1.0;
        if (test_name == "host_reset")
          fail($sformatf("exp_ch%0d.hex holds %0d data packets and sym_end.hex %0d symbols", channel, data, ends.size()));
      end
    end
  endtask

  // A data packet that was not sent before a host reset may be lost to it if
  // its symbol ended before the release.
  function automatic bit host_reset_may_drop(input int channel, input int index);
    return host_rise_ns > host_fall_ns && symbol_end_ns[channel][index] >= 0.0 && symbol_end_ns[channel][index] < host_rise_ns;
  endfunction

  // A data packet whose symbol ended at least the symbol_cycles bound before a
  // release was ready in the core before the crossing opened again, so it
  // must have been sent before the reset or dropped.
  function automatic bit ready_before_release(input int channel, input int index);
    return symbol_end_ns[channel][index] >= 0.0
           && symbol_end_ns[channel][index] + real'(SYMBOL_CYCLES_LIMIT) * period_ns <= host_rise_ns;
  endfunction

  task automatic check_not_ready_in_reset(input int channel, input int index);
    if (host_rise_ns > host_fall_ns && rx_sop_time > host_rise_ns && ready_before_release(channel, index))
      fail($sformatf("%s packet %0d came after the host reset released at %0.1f ns, but its symbol ended at %0.1f ns, so it was ready before",
                     stream_name(channel), index, host_rise_ns, symbol_end_ns[channel][index]));
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.518;
    core_half_ns = period_ns / 2.0;
    forever #(core_half_ns) core_clk_i = ~core_clk_i;
  end

  initial forever #(HOST_PERIOD_NS / 2.0) host_clk_i = ~host_clk_i;

  // sample stream, I on the rising and Q on the falling edge
  function automatic logic [24:0] slot_word(input int slot);
    if (slot < sample_count) return sample_word[slot];
    return {slot % 4 == 0, 24'h0};
  endfunction

  task automatic drive_samples();
    logic [24:0] word;
    word = slot_word(0);
    smp_sync_i = word[24];
    smp_data_i = word[23:12];
    forever begin
      #(SAMPLE_INPUT_DELAY_NS);
      smp_data_i = word[11:0];
      #(SAMPLE_PERIOD_NS / 2.0 - SAMPLE_INPUT_DELAY_NS);
      smp_clk_i = 1'b0;
      #(SAMPLE_INPUT_DELAY_NS);
      word = slot_word(current_slot + 1);
      smp_sync_i = word[24];
      smp_data_i = word[23:12];
      #(SAMPLE_PERIOD_NS / 2.0 - SAMPLE_INPUT_DELAY_NS);
      smp_clk_i = 1'b1;
      current_slot++;
    end
  endtask

  // host receiver
  task automatic check_report_flags();
    logic [11:0] flags = {rx_packet[1][3:0], rx_packet[2]};
    if (flags != expected_flags) fail($sformatf("BIST report pass flags %03x, expected %03x", flags, expected_flags));
  endtask

  task automatic channel_packet(input int channel);
    int index = expected_next[channel];
    int offset;
    received_count[channel]++;
    if ((rx_packet[0][7:4] == 4'h1 || rx_packet[0][7:4] == 4'h2) && data_packets[channel] < EXPECTED_PACKETS) begin
      data_sop_time[channel][data_packets[channel]] = rx_sop_time;
      data_packets[channel]++;
    end
    if (index >= expected_packets[channel]) begin
      fail($sformatf("%s extra packet%s", stream_name(channel), rx_text()));
      return;
    end
    offset = difference(channel, index);
    if (offset < 0) begin
      check_not_ready_in_reset(channel, index);
      expected_next[channel]++;
      return;
    end
    if (index < expected_resync[channel] && difference(channel, expected_resync[channel]) < 0) begin
      expected_next[channel] = expected_resync[channel] + 1;
      return;
    end
    for (int skip = index; skip + 1 < expected_packets[channel] && host_reset_may_drop(channel, skip); skip++) begin
      if (difference(channel, skip + 1) < 0) begin
        dropped_packets[channel] += skip + 1 - index;
        check_not_ready_in_reset(channel, skip + 1);
        expected_next[channel] = skip + 2;
        return;
      end
    end
    fail(mismatch_text(channel, index, offset));
    expected_next[channel]++;
  endtask

  task automatic report_packet();
    int index = expected_next[REPORTS];
    int offset;
    received_count[REPORTS]++;
    report_owed = 1'b0;
    if (done_must_fall) fail("mbist_done_o did not fall between the start of a BIST and its report");
    check_report_flags();
    if (index < expected_packets[REPORTS] && difference(REPORTS, index) < 0) begin
      expected_next[REPORTS]++;
    end else if (resend_allowed && index > 0 && difference(REPORTS, index - 1) < 0) begin
      $display("BIST report sent again after a host reset at %0.1f ns", $realtime);
    end else if (index < expected_packets[REPORTS]) begin
      offset = difference(REPORTS, index);
      fail(mismatch_text(REPORTS, index, offset));
      expected_next[REPORTS]++;
    end else begin
      fail($sformatf("extra BIST report%s", rx_text()));
    end
    resend_allowed = 1'b0;
  endtask

  task automatic read_packet();
    logic [40:0] check;
    logic [15:0] value = {rx_packet[2], rx_packet[3]};
    int index = expected_next[READS];
    received_count[READS]++;
    reads_answered++;
    last_read_value = value;
    if (read_check.size() == 0) begin
      fail($sformatf("register read data with no read outstanding:%s", rx_text()));
      return;
    end
    check = read_check.pop_front();
    if (read_floor.size() > 0 && received_count[REPORTS] < read_floor.pop_front())
      fail($sformatf("read data of %02x came before the BIST report that was on the link when the read was sent", rx_packet[1]));
    if (rx_packet[1] != check[39:32] || (value & check[15:0]) != (check[31:16] & check[15:0]))
      fail($sformatf("read of %02x gave %02x %04x, expected %04x under mask %04x", check[39:32], rx_packet[1], value, check[31:16], check[15:0]));
    if (!check[40]) return;
    if (index >= expected_packets[READS]) begin
      fail($sformatf("read data beyond exp_misc.hex:%s", rx_text()));
    end else if (difference(READS, index) >= 0) begin
      fail(mismatch_text(READS, index, difference(READS, index)));
    end
    expected_next[READS]++;
  endtask

  task automatic deliver_packet();
    int stream = stream_of(rx_packet[0]);
    if (stream < CHANNELS) channel_packet(stream);
    else if (stream == REPORTS) report_packet();
    else read_packet();
  endtask

  task automatic receive_byte();
    logic [7:0] data = host_tx_data_o;
    if (host_tx_sop_o) begin
      if (rx_active && !rx_cut) fail($sformatf("packet%s cut by a new sop after %0d of %0d bytes", rx_text(), rx_packet.size(), rx_length));
      rx_packet.delete();
      rx_packet.push_back(data);
      rx_active = 1'b1;
      rx_cut = 1'b0;
      rx_skip = 1'b0;
      rx_need_sop = 1'b0;
      rx_sop_time = last_host_rise;
      if (data == REPORT_TYPE) report_starts++;
      rx_length = packet_length(data, 1, 16'h0);
      if (rx_length == 0) begin
        fail($sformatf("packet of unknown type %02x", data));
        rx_active = 1'b0;
        rx_skip = 1'b1;
      end
    end else begin
      if (!rx_active) begin
        if (!rx_skip) fail(rx_need_sop ? $sformatf("first byte %02x after a reset has no sop", data) : $sformatf("byte %02x without sop outside a packet", data));
        rx_skip = 1'b1;
        return;
      end
      if (rx_cut && rx_cut_age > RESET_REACH_CYCLES) fail($sformatf("packet%s went on after core_rst_n_i fell", rx_text()));
      rx_packet.push_back(data);
      if (rx_length < 0 && rx_packet.size() == 4) begin
        rx_length = packet_length(rx_packet[0], 4, {rx_packet[2], rx_packet[3]});
        if (rx_length == 0) begin
          fail($sformatf("symbol data packet with bit count %0d:%s", {rx_packet[2], rx_packet[3]}, rx_text()));
          rx_active = 1'b0;
          rx_skip = 1'b1;
        end
      end
    end
    report_bytes = rx_active && rx_packet[0] == REPORT_TYPE ? rx_packet.size() : 0;
    if (rx_active && rx_packet.size() == rx_length) begin
      rx_active = 1'b0;
      rx_cut = 1'b0;
      deliver_packet();
    end
  endtask

  task automatic clear_receiver();
    rx_packet.delete();
    rx_active = 1'b0;
    rx_cut = 1'b0;
    rx_skip = 1'b0;
    rx_need_sop = 1'b1;
    report_bytes = 0;
  endtask

  // outputs are sampled half a host cycle after the edge that launched them
  task automatic sample_host();
    logic [12:0] outputs = {host_rx_ready_o, host_tx_valid_o, host_tx_sop_o, host_tx_data_o, mbist_done_o, mbist_pass_o};
    ready_seen = host_rx_ready_o === 1'b1;
    if (outputs_checked && $isunknown(outputs)) fail($sformatf("unknown output, ready %b valid %b sop %b data %b done %b pass %b",
      host_rx_ready_o, host_tx_valid_o, host_tx_sop_o, host_tx_data_o, mbist_done_o, mbist_pass_o));

    if (!host_rst_n_i) begin
      host_reset_samples++;
      if (host_reset_samples > 1 && outputs_checked && outputs != 0) fail("outputs are not low while host_rst_n_i is low");
      clear_receiver();
      return;
    end
    host_reset_samples = 0;
    if (release_edges >= 1 && release_edges <= READY_LOW_CYCLES && host_rx_ready_o)
      fail($sformatf("host_rx_ready_o is high in cycle %0d after host_rst_n_i rose", release_edges - 1));

    if (!core_rst_n_i) begin
      if (core_reset_samples == 0) begin
        rx_cut = rx_active;
        rx_cut_age = 0;
        rx_need_sop = 1'b1;
      end
      core_reset_samples++;
      if (core_reset_samples > RESET_REACH_CYCLES && outputs_checked && (host_rx_ready_o || host_tx_valid_o || mbist_done_o))
        fail($sformatf("ready %b valid %b done %b while core_rst_n_i is low", host_rx_ready_o, host_tx_valid_o, mbist_done_o));
    end else begin
      core_reset_samples = 0;
    end
    if (rx_cut) rx_cut_age++;

    if (mbist_done_o && mbist_pass_o != expected_pass) fail($sformatf("mbist_pass_o is %b with mbist_done_o high", mbist_pass_o));
    if (!mbist_done_o) done_must_fall = 1'b0;

    if (host_tx_sop_o && !host_tx_valid_o) fail("host_tx_sop_o high without host_tx_valid_o");
    if (host_tx_valid_o) receive_byte();
  endtask

  always @(negedge host_clk_i) if (vectors_loaded && !finished && !test_mode_i) sample_host();

  always @(posedge host_clk_i) begin
    last_host_rise = $realtime;
    if (!host_rst_n_i) begin
      release_edges = 0;
    end else begin
      if (release_edges == 0) begin
        report_owed = 1'b1;
        resend_allowed = 1'b1;
      end
      if (release_edges < 1000) release_edges++;
    end
  end

  always @(negedge host_rst_n_i) host_fall_ns = $realtime;
  always @(posedge host_rst_n_i) host_rise_ns = $realtime;

  always @(negedge core_rst_n_i) begin
    done_must_fall = 1'b1;
    reset_shadow();
  end

  always @(posedge core_rst_n_i) report_owed = 1'b1;

  // host transmit side
  task automatic host_cycle();
    @(posedge host_clk_i);
    #(HOST_INPUT_DELAY_NS);
  endtask

  task automatic append_checksum();
    logic [7:0] sum = 8'h00;
    foreach (tx_bytes[i]) sum ^= tx_bytes[i];
    tx_bytes.push_back(sum);
  endtask

  // one packet and an idle cycle, or a host reset in place of byte cut_after
  task automatic send_packet(input bit ignore_ready = 1'b0, input int cut_after = -1);
    host_cycle();
    if (!ignore_ready) begin
      while (!ready_seen) host_cycle();
    end
    tx_ready = ready_seen;
    foreach (tx_bytes[i]) begin
      if (i > 0) host_cycle();
      if (i == cut_after) begin
        host_rst_n_i = 1'b0;
        host_rx_valid_i = 1'b0;
        host_rx_data_i = '0;
        return;
      end
      host_rx_valid_i = 1'b1;
      host_rx_data_i = tx_bytes[i];
    end
    host_cycle();
    host_rx_valid_i = 1'b0;
    host_rx_data_i = '0;
  endtask

  task automatic build_write(input logic [7:0] address, input logic [15:0] value);
    tx_bytes.delete();
    tx_bytes.push_back(WRITE_HEADER);
    tx_bytes.push_back(address);
    tx_bytes.push_back(value[15:8]);
    tx_bytes.push_back(value[7:0]);
    append_checksum();
  endtask

  task automatic note_write(input logic [7:0] address, input logic [15:0] value);
    if (field_mask(address) != 0) shadow[address] = value & field_mask(address);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    build_write(address, value);
    send_packet();
    note_write(address, value);
  endtask

  task automatic read_register(input logic [7:0] address, input logic [15:0] value, input logic [15:0] mask,
                               input bit wait_answer = 1'b1, input bit listed = 1'b0);
    int number;
    read_check.push_back({listed, address, value, mask});
    read_floor.push_back(report_floor);
    number = reads_answered + read_check.size();
    tx_bytes.delete();
    tx_bytes.push_back(READ_HEADER);
    tx_bytes.push_back(address);
    append_checksum();
    send_packet();

    // Each wait expression becomes a trigger of its own that the simulator
    // checks in every scheduling pass, so the waits loop on the change of one
    // variable instead.
    if (wait_answer) while (reads_answered < number) @(reads_answered);
  endtask

  task automatic read_shadow(input logic [7:0] address);
    read_register(address, shadow[address], '1);
  endtask

  task automatic start_bist();
    tx_bytes.delete();
    tx_bytes.push_back(BIST_HEADER);
    append_checksum();
    send_packet();
    done_must_fall = 1'b1;
    report_owed = 1'b1;
  endtask

  task automatic configure();
    int section = cfg_section_next < cfg_section_first.size() ? cfg_section_next : 0;
    cfg_section_next++;
    if (cfg_section_first.size() == 0) return;
    for (int i = 0; i < cfg_section_size[section]; i++) begin
      logic [23:0] entry = cfg_entry[cfg_section_first[section] + i];
      write_register(entry[23:16], entry[15:0]);
    end
  endtask

  task automatic pulse_host_reset();
    host_cycle();
    host_rst_n_i = 1'b0;
    repeat (HOST_RESET_CYCLES) host_cycle();
    host_rst_n_i = 1'b1;
  endtask

  // output timing
  // A host reset clears the outputs at once, and the test mode input switches
  // the data pads, so changes at those moments are not timed.
  always @(posedge core_clk_i) last_core_rise = $realtime;
  always @(test_mode_i) last_mode_change = $realtime;

  always @(host_rx_ready_o, host_tx_valid_o, host_tx_sop_o, host_tx_data_o, mbist_done_o, mbist_pass_o) begin
    real edge_ns;
    edge_ns = test_mode_i ? last_core_rise : last_host_rise;
    if ($realtime > 0.0 && host_rst_n_i === 1'b1 && $realtime != last_mode_change && $realtime - edge_ns > OUTPUT_VALID_NS)
      fail($sformatf("an output changed %0.1f ns after the rising edge of %s", $realtime - edge_ns,
                     test_mode_i ? "core_clk_i" : "host_clk_i"));
  end

  // completion
  function automatic bit expectations_met();
    for (int stream = 0; stream < STREAMS; stream++) begin
      if (stream == READS && expected_packets[READS] == 0) continue;
      if (expected_next[stream] < expected_packets[stream]) return 1'b0;
    end
    return read_check.size() == 0 && !report_owed && current_slot >= sample_count;
  endfunction

  task automatic report_watchdog();
    for (int stream = 0; stream < STREAMS; stream++)
      if (expected_next[stream] < expected_packets[stream])
        fail($sformatf("watchdog: %s has %0d of %0d packets", stream_name(stream), expected_next[stream], expected_packets[stream]));
    if (read_check.size() > 0) fail($sformatf("watchdog: %0d register reads unanswered", read_check.size()));
    if (report_owed) fail("watchdog: no BIST report since the last reset release or BIST start");
    if (current_slot < sample_count) fail($sformatf("watchdog: sample stream at slot %0d of %0d", current_slot, sample_count));
    fail("watchdog expired");
    finish_run();
  endtask

  task automatic final_checks();
    if (!mbist_done_o) fail("mbist_done_o is low at the end of the run");
    if (expected_next[REPORTS] != expected_packets[REPORTS]) fail("BIST reports are missing");
    for (int channel = 0; channel < CHANNELS; channel++)
      if (dropped_packets[channel] > 0 || owed_drops[channel] > 0)
        $display("channel %0d: %0d data packets lost to host resets, %0d of them ready inside one", channel,
                 dropped_packets[channel], owed_drops[channel]);
  endtask

  task automatic symbol_figure();
    int worst = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int index = 0;
      foreach (symbol_end[i]) begin
        real fall_ns;
        int cycles;
        if (int'(symbol_end[i][31:30]) != channel) continue;
        if (index >= data_packets[channel]) begin
          fail($sformatf("channel %0d has no data packet for symbol %0d of sym_end.hex", channel, index));
          break;
        end
        fall_ns = real'(symbol_end[i][23:0]) * SAMPLE_PERIOD_NS + SAMPLE_PERIOD_NS / 2.0;
        cycles = int'($ceil((data_sop_time[channel][index] - fall_ns) / period_ns));
        if (cycles > worst) worst = cycles;
        index++;
      end
    end
    if (symbol_end.size() == 0) fail("sym_end.hex holds no symbol");
    $display("FIGURE symbol_cycles %0d", worst);
    if (worst > SYMBOL_CYCLES_LIMIT) fail($sformatf("symbol_cycles %0d is over %0d", worst, SYMBOL_CYCLES_LIMIT));
  endtask

  // Jobs are taken in the order in which they became ready, so a symbol of two
  // channels with the same option and MCS leaves in the order in which its
  // windows ended. In the workload that is channel order.
  task automatic symbol_order();
    int ends [CHANNELS][$];
    int mcs [CHANNELS];
    logic [3:0] options = '0;
    foreach (cfg_entry[i]) if (cfg_entry[i][23:16] == OPTION_ADDRESS) options = cfg_entry[i][3:0];
    foreach (symbol_end[i]) ends[symbol_end[i][31:30]].push_back(int'(symbol_end[i][23:0]));
    for (int channel = 0; channel < CHANNELS; channel++) begin
      mcs[channel] = -1;
      if (expected_packets[channel] > 0 && expected_data[channel][expected_first[channel][0]][7:4] == 4'h3)
        mcs[channel] = int'(expected_data[channel][expected_first[channel][0] + 1]);
    end
    for (int first = 0; first < CHANNELS; first++) begin
      for (int second = first + 1; second < CHANNELS; second++) begin
        if (mcs[first] < 0 || mcs[first] != mcs[second] || options[first] != options[second]) continue;
        for (int index = 0; index < ends[first].size() && index < ends[second].size(); index++) begin
          int early = ends[first][index] < ends[second][index] ? first : second;
          int late = early == first ? second : first;
          if (index >= data_packets[early] || index >= data_packets[late]) break;
          if (data_sop_time[late][index] <= data_sop_time[early][index])
            fail($sformatf("symbol %0d of channel %0d started at %0.1f ns, before that of channel %0d at %0.1f ns, whose window ended first",
                           index, late, data_sop_time[late][index], early, data_sop_time[early][index]));
        end
      end
    end
  endtask

  // runs
  task automatic run_frames();
    configure();
  endtask

  task automatic run_core_reset();
    configure();
    while (current_slot < int'(meta[0])) @(current_slot);
    $display("core reset at slot %0d, %0.1f ns", meta[0], $realtime);
    core_rst_n_i = 1'b0;
    #(CORE_RESET_NS);
    core_rst_n_i = 1'b1;
    read_register(meta[1][7:0], meta[2][15:0], '1, 1'b0, 1'b1);
    configure();
  endtask

  task automatic run_host_reset();
    while (report_bytes < REPORT_LENGTH / 2) @(report_bytes);
    $display("host reset during the BIST report at %0.1f ns", $realtime);
    pulse_host_reset();
    configure();

    // cut a register write after its second byte once the report is through
    while (expected_next[REPORTS] < 1) @(expected_next[REPORTS]);
    build_write(meta[1][7:0], meta[2][15:0]);
    send_packet(1'b0, 2);
    $display("host reset after two bytes of a register write at %0.1f ns", $realtime);
    repeat (HOST_RESET_CYCLES) host_cycle();
    host_rst_n_i = 1'b1;
    write_register(meta[1][7:0], meta[2][15:0]);
    read_register(meta[1][7:0], shadow[meta[1][7:0]], '1, 1'b0, 1'b1);

    // three symbol periods of host reset while every channel decodes
    while (current_slot < int'(meta[0])) @(current_slot);
    $display("host reset of %0d host cycles at slot %0d, %0.1f ns", LONG_HOST_RESET_CYCLES, meta[0], $realtime);
    host_cycle();
    host_rst_n_i = 1'b0;
    repeat (LONG_HOST_RESET_CYCLES) host_cycle();
    host_rst_n_i = 1'b1;
    host_cycle();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int owed = 0;
      for (int i = 0; i < expected_packets[channel]; i++)
        if (symbol_end_ns[channel][i] >= host_fall_ns && ready_before_release(channel, i)) owed++;
      if (owed == 0) fail($sformatf("no symbol of channel %0d ends in the host reset early enough to be dropped", channel));
      owed_drops[channel] = owed;
    end
  endtask

  // the expected packets are the model's own decoding, errors included
  task automatic run_low_snr();
    $display("the model decodes %0d of %0d PSDU bytes wrong", meta[0], meta[1]);
    if (meta[0] == 0) fail("meta.hex gives no wrong PSDU byte, so the run decodes no errors");
    configure();
  endtask

  // Frame counters follow from the expected packets. BLANKED of an enabled
  // channel must lie in the model's range from meta.hex, [31:16] highest and
  // [15:0] lowest, since the count depends on where the search started and
  // on how long each restart waited.
  task automatic check_counters();
    logic [3:0] enabled = '0;
    foreach (cfg_entry[i]) if (cfg_entry[i][23:16] == CHAN_EN_ADDRESS) enabled = cfg_entry[i][3:0];
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int frames = 0;
      int errors = 0;
      int lowest = 0;
      int highest = 0;
      for (int i = 0; i < expected_packets[channel]; i++) begin
        logic [3:0] kind = expected_data[channel][expected_first[channel][i]][7:4];
        if (kind == 4'h3) frames++;
        if (kind == 4'h4) errors++;
      end
      if (enabled[channel] && channel < 3) begin
        lowest = int'(meta[channel][15:0]);
        highest = int'(meta[channel][31:16]);
      end else if (enabled[channel]) begin
        fail($sformatf("meta.hex holds no BLANKED range for channel %0d", channel));
      end
      read_register(FRAMES_ADDRESS + 8'(channel), 16'(frames), '1);
      read_register(HDR_ERRORS_ADDRESS + 8'(channel), 16'(errors), '1);
      read_register(BLANKED_ADDRESS + 8'(channel), '0, '0);
      $display("channel %0d: BLANKED %0d, model %0d to %0d", channel, last_read_value, lowest, highest);
      if (int'(last_read_value) < lowest || int'(last_read_value) > highest)
        fail($sformatf("BLANKED of channel %0d is %0d, outside the model's %0d to %0d", channel, last_read_value, lowest, highest));
    end
  endtask

  // counters are read once the stream is through and every packet is in
  task automatic run_with_counters();
    configure();
    while (current_slot < sample_count) @(current_slot);
    for (int channel = 0; channel < CHANNELS; channel++)
      while (expected_next[channel] < expected_packets[channel]) @(expected_next[channel]);
    #(COUNTER_SETTLE_NS);
    check_counters();
  endtask

  task automatic run_bist_packet();
    configure();
    while (current_slot < int'(meta[0])) @(current_slot);
    $display("BIST start packet at slot %0d, %0.1f ns", meta[0], $realtime);
    start_bist();
  endtask

  // one host.hex packet: a read that is taken gets an answer listed in exp_misc.hex
  task automatic play_packet(input bit wait_ready);
    bit read = tx_bytes.size() == 3 && tx_bytes[0] == READ_HEADER && tx_bytes[2] == (READ_HEADER ^ tx_bytes[1]);
    if (read) begin
      if (tx_bytes[1] == BIST_STATUS_ADDRESS) read_check.push_back({1'b1, tx_bytes[1], 32'h0});
      else read_check.push_back({1'b1, tx_bytes[1], shadow[tx_bytes[1]], 16'hFFFF});
      read_floor.push_back(report_floor);
    end
    send_packet(!wait_ready);
    if (!tx_ready) begin
      if (read) begin
        void'(read_check.pop_back());
        void'(read_floor.pop_back());
      end
      return;
    end
    if (tx_bytes.size() == 5 && tx_bytes[0] == WRITE_HEADER && tx_bytes[4] == (tx_bytes[0] ^ tx_bytes[1] ^ tx_bytes[2] ^ tx_bytes[3]))
      note_write(tx_bytes[1], {tx_bytes[2], tx_bytes[3]});
    if (tx_bytes.size() == 2 && tx_bytes[0] == BIST_HEADER && tx_bytes[1] == BIST_HEADER) begin
      done_must_fall = 1'b1;
      report_owed = 1'b1;
    end
  endtask

  // host.hex ops: 0 byte, 1 idle cycles, 2 wait for ready, 3 wait for mbist_done_o, 4 cycles after host reset
  // release, 5 wait for the start of a BIST report, 6 core reset for some host cycles
  task automatic play_host_steps();
    bit wait_ready = 1'b0;
    int step = 0;
    while (step < host_step.size()) begin
      logic [3:0] op = host_step[step][19:16];
      logic [15:0] argument = host_step[step][15:0];
      if (op == 4'd0) begin
        tx_bytes.delete();
        while (step < host_step.size() && host_step[step][19:16] == 4'd0) begin
          tx_bytes.push_back(host_step[step][7:0]);
          step++;
        end
        play_packet(wait_ready);
        wait_ready = 1'b0;
        continue;
      end
      case (op)
        4'd1: repeat (int'(argument) - 1) host_cycle();
        4'd2: wait_ready = 1'b1;
        4'd3: while (mbist_done_o !== argument[0]) host_cycle();
        4'd4: while (release_edges < int'(argument)) host_cycle();
        4'd5: begin
          while (report_starts < int'(argument)) host_cycle();
          report_floor = received_count[REPORTS] + (report_bytes > 0 ? 1 : 0);
        end
        4'd6: begin
          host_cycle();
          core_rst_n_i = 1'b0;
          repeat (int'(argument)) host_cycle();
          core_rst_n_i = 1'b1;
          report_floor = received_count[REPORTS];
        end
        default: fail($sformatf("host.hex step %0d has unknown op %0d", step + 1, op));
      endcase
      step++;
    end
  endtask

  // test mode clocks the host domain from core_clk_i, at the shift rate
  task automatic run_scan_mode();
    test_mode_i = 1'b1;
    core_half_ns = SCAN_PERIOD_NS / 2.0;
    #(PRE_RESET_NS);
    core_rst_n_i = 1'b1;
    host_rst_n_i = 1'b1;
    #(SCAN_MODE_NS);
    core_rst_n_i = 1'b0;
    host_rst_n_i = 1'b0;
    #(PRE_RESET_NS);
    test_mode_i = 1'b0;
    core_half_ns = period_ns / 2.0;
  endtask

  task automatic run_regs();
    // host script of the model
    play_host_steps();
    wait (read_check.size() == 0 && !report_owed);

    // unused bits of a field are dropped
    write_register(STF_THR_ADDRESS, 16'hFFC0);
    read_shadow(STF_THR_ADDRESS);
    write_register(STF_THR_ADDRESS, 16'hAA3F);
    read_shadow(STF_THR_ADDRESS);
    write_register(STF_THR_ADDRESS, reset_value(STF_THR_ADDRESS));
    read_shadow(STF_THR_ADDRESS);

    // a BIST start without its checksum is dropped
    tx_bytes.delete();
    tx_bytes.push_back(BIST_HEADER);
    send_packet();
    #(20000.0);
    read_register(BIST_STATUS_ADDRESS, BIST_DONE | 16'(expected_flags), '1);

    // a write that starts as host_rst_n_i is released meets ready low
    host_cycle();
    host_rst_n_i = 1'b0;
    repeat (HOST_RESET_CYCLES) host_cycle();
    build_write(BLANK_THR_ADDRESS, ~shadow[BLANK_THR_ADDRESS]);
    host_rst_n_i = 1'b1;
    foreach (tx_bytes[i]) begin
      if (i > 0) host_cycle();
      host_rx_valid_i = 1'b1;
      host_rx_data_i = tx_bytes[i];
    end
    host_cycle();
    host_rx_valid_i = 1'b0;
    host_rx_data_i = '0;
    read_shadow(BLANK_THR_ADDRESS);
  endtask

  // main sequence
  initial begin
    // Both resets start high and fall after a few clock edges. A reset that is
    // low from time 0 gives the simulator no edge, so registers behind closed
    // clock gates would keep their initial values instead of their reset values.
    #(PRE_RESET_NS);
    core_rst_n_i = 1'b0;
    host_rst_n_i = 1'b0;
    for (int stream = 0; stream < STREAMS; stream++) begin
      expected_next[stream] = 0;
      expected_packets[stream] = 0;
      expected_bytes[stream] = 0;
      if (stream < CHANNELS) begin
        data_packets[stream] = 0;
        dropped_packets[stream] = 0;
        owed_drops[stream] = 0;
      end
      expected_resync[stream] = 0;
      received_count[stream] = 0;
    end
    for (int i = 0; i < 4; i++) meta[i] = '0;
    reset_shadow();
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!(test_name inside {"workload", "opt2_low", "opt1_mix", "core_reset", "host_reset", "bist_packet", "regs", "low_snr", "decoder_edges", "release_window", "strong_frames", "steady_impulses"})) begin
      fail($sformatf("unknown test '%s'", test_name));
      finish_run();
    end
    case_dir = {"tests/cases/", test_name};
    load_vectors();
    set_resync_points();
    map_symbol_ends();
    vectors_loaded = 1'b1;
    fork
      drive_samples();
    join_none
    if (error_count > 0) finish_run();

    watchdog_ns = real'(sample_count) * SAMPLE_PERIOD_NS + WATCHDOG_MARGIN_NS;
    if (test_name == "regs") watchdog_ns = REGS_WATCHDOG_NS;
    fork
      begin
        #(watchdog_ns);
        report_watchdog();
      end
    join_none

    if (test_name == "regs") run_scan_mode();
    #(POWER_ON_RESET_NS);
    core_rst_n_i = 1'b1;
    host_rst_n_i = 1'b1;

    // power-on BIST window for the power analysis
    if (test_name == "workload") begin
      $display("FIGURE bist_start_ns %0d", int'($realtime));
      fork
        begin
          wait (mbist_done_o === 1'b1);
          $display("FIGURE bist_done_ns %0d", int'($realtime));
        end
      join_none
    end

    fork
      begin
        #(2.0 * HOST_PERIOD_NS);
        outputs_checked = 1'b1;
      end
    join_none

    case (test_name)
      "core_reset": run_core_reset();
      "host_reset": run_host_reset();
      "bist_packet": run_bist_packet();
      "regs": run_regs();
      "low_snr": run_low_snr();
      "strong_frames", "steady_impulses": run_with_counters();
      default: run_frames();
    endcase

    while (!expectations_met()) #(1000.0);
    #(40000.0);
    final_checks();
    if (test_name == "workload") symbol_figure();
    if (test_name inside {"workload", "low_snr", "decoder_edges"}) symbol_order();
    finish_run();
  end

endmodule
