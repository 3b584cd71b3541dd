`timescale 1ns/1ps

module cataract_tb;

  import cataract_pkg::*;

  // case storage
  localparam int IN_DEPTH = 65536;
  localparam int OUT_DEPTH = 65536;
  localparam int FRAME_DEPTH = 256;
  localparam int TRANSFER_DEPTH = 8192;

  // reset behaviour at the ports
  localparam int RESET_CYCLES = 4;
  localparam longint RESET_LATENCY = 3;
  localparam longint CLEAR_CYCLES = 256;

  localparam int INTERVAL_BOUND = 384 / LANES;
  localparam longint STALL_LIMIT = 20000;
  localparam longint RUN_LIMIT = 400000;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_ESC_THRESHOLD = 12'h004;
  localparam logic [11:0] ADDR_ROW_BLOCKS = 12'h008;
  localparam logic [11:0] ADDR_MAX_LINKS = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_FRAMES = 12'h014;
  localparam logic [11:0] ADDR_BLOCKS = 12'h018;

  localparam logic [31:0] ID_VALUE = 32'h5343_4331;
  localparam logic [31:0] ESC_THRESHOLD_RESET = 32'd48;
  localparam logic [31:0] ROW_BLOCKS_RESET = 32'd480;
  localparam logic [31:0] MAX_LINKS_RESET = 32'd3;
  localparam logic [31:0] ESC_THRESHOLD_MASK = 32'h0000_0FFF;
  localparam logic [31:0] ROW_BLOCKS_MASK = 32'h0000_03FF;
  localparam logic [31:0] MAX_LINKS_MASK = 32'h0000_0007;

  localparam int RESET_CORE = 1;
  localparam int RESET_CFG = 2;
  localparam int RESET_BOTH = 3;

  // ports
  logic                   core_clk;
  logic                   cfg_clk;
  logic                   core_rst_n;
  logic                   cfg_rst_n;
  logic [119:0]           s_axis_tdata;
  logic                   s_axis_tvalid;
  logic                   s_axis_tready;
  logic                   s_axis_tlast;
  logic                   s_axis_tuser;
  logic [63:0]            m_axis_tdata;
  logic [7:0]             m_axis_tkeep;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready;
  logic                   m_axis_tlast;
  logic [11:0]            s_axil_awaddr;
  logic                   s_axil_awvalid;
  logic                   s_axil_awready;
  logic [31:0]            s_axil_wdata;
  logic [3:0]             s_axil_wstrb;
  logic                   s_axil_wvalid;
  logic                   s_axil_wready;
  logic [1:0]             s_axil_bresp;
  logic                   s_axil_bvalid;
  logic                   s_axil_bready;
  logic [11:0]            s_axil_araddr;
  logic                   s_axil_arvalid;
  logic                   s_axil_arready;
  logic [31:0]            s_axil_rdata;
  logic [1:0]             s_axil_rresp;
  logic                   s_axil_rvalid;
  logic                   s_axil_rready;
  logic                   scan_en;
  logic                   scan_mode;
  logic [SCAN_CHAINS-1:0] scan_in;
  logic [SCAN_CHAINS-1:0] scan_out;

  cataract dut (.*);

  // clocks
  real period_ns;

  initial begin
    period_ns = 1.1223;
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      // cfg_clk toggles in the same step as core_clk, not a delta later, so both domains sample the same values
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // case data
  logic [127:0] in_mem [IN_DEPTH];
  logic [79:0]  out_mem [OUT_DEPTH];
  logic [31:0]  cfg_mem [3 * FRAME_DEPTH];
  logic [31:0]  len_mem [3 + 2 * FRAME_DEPTH];

  string case_name;
  int    frame_count;
  int    in_total;
  int    out_total;
  int    frame_in_start [FRAME_DEPTH];
  int    frame_in_beats [FRAME_DEPTH];
  int    frame_out_start [FRAME_DEPTH];
  int    frame_out_beats [FRAME_DEPTH];

  // run state
  string  test_name;
  int     seed;
  bit     bench_done;
  longint core_cycle;
  longint cfg_cycle;
  longint last_progress_cycle;
  bit     cfg_edge;

  // resets
  int     reset_request;
  int     core_reset_length;
  int     cfg_reset_length;
  int     core_reset_left;
  int     cfg_reset_left;
  longint core_assert_cycle;
  longint core_release_cycle;
  // counted in cfg_clk edges
  longint cfg_assert_edge;
  longint cfg_release_edge;
  int     core_reset_count;
  int     cfg_reset_count;
  bit     core_release_pending;
  bit     cfg_release_pending;

  // reset placed at an offset from the first valid of one transfer
  bit     plan_armed;
  int     plan_kind;
  int     plan_offset;
  int     plan_transfer;
  bit     plan_fired;

  // input stream
  typedef struct packed {
    logic [127:0] word;
    int           index;
  } beat_t;

  beat_t  in_queue [$];
  int     in_gap_percent;
  int     in_accepted;
  int     case_accepted;
  longint block_cycle [IN_DEPTH / 16];
  longint beat_cycle [3];
  bit     input_closed;
  longint input_closed_cycle;
  int     input_closed_out_end;
  longint first_accept_cycle;
  longint in_gap_cycles;

  // one input pause before a chosen beat of the case
  int     pause_beat;
  int     pause_left;
  longint ready_rise_cycle;
  int     reset_accepted;

  // output stream
  bit     out_active;
  int     out_index;
  int     out_limit;
  int     out_ready_percent;
  bit     out_hold;
  int     out_stop_beat;
  longint last_output_cycle;
  longint out_stall_cycles;
  longint out_release_cycle;

  // a frame whose bitstream may be that of either of two frames of the case
  int     either_frame;
  int     either_other;
  bit [1:0] either_alive;
  int     either_beat;
  int     either_chosen;

  // frames and blocks of the checked bitstream since the last core reset
  int     counted_frames;
  int     counted_palette;
  int     counted_string;

  // configuration master
  logic [11:0] transfer_addr [TRANSFER_DEPTH];
  logic [31:0] transfer_data [TRANSFER_DEPTH];
  logic [3:0]  transfer_strb [TRANSFER_DEPTH];
  bit          transfer_write [TRANSFER_DEPTH];
  bit          transfer_done [TRANSFER_DEPTH];
  bit          transfer_aborted [TRANSFER_DEPTH];
  logic [1:0]  transfer_resp [TRANSFER_DEPTH];
  logic [31:0] transfer_rdata [TRANSFER_DEPTH];
  longint      transfer_start_cycle [TRANSFER_DEPTH];
  bit [1:0]    transfer_offered [TRANSFER_DEPTH];
  longint      transfer_offer_cycle [TRANSFER_DEPTH];
  longint      transfer_ready_from [TRANSFER_DEPTH];
  longint      transfer_response_cycle [TRANSFER_DEPTH];
  longint      transfer_addr_cycle [TRANSFER_DEPTH];
  longint      transfer_data_cycle [TRANSFER_DEPTH];
  longint      transfer_end_cycle [TRANSFER_DEPTH];
  int          transfer_count;
  int          aw_queue [$];
  int          w_queue [$];
  int          b_queue [$];
  int          ar_queue [$];
  int          r_queue [$];
  int          axil_valid_percent;
  int          axil_ready_percent;
  bit          hold_config_writes;
  bit          hold_write_data;
  bit          keep_offers;
  // offers withdrawn at cfg_rst_n, with the write data changed as the valids drop
  bit          withdraw_watch;
  bit          withdraw_data_set;
  logic [31:0] withdraw_data;
  bit [1:0]    withdraw_ready_seen;
  longint      cfg_clear_cycle;
  longint      last_b_taken_cycle;
  longint      last_r_taken_cycle;
  longint      cfg_exit_cycle;

  // samples from the previous edge
  logic        last_s_ready;
  logic        last_m_valid;
  logic        last_m_ready;
  logic [72:0] last_m_beat;
  logic        last_b_valid;
  logic        last_b_ready;
  logic [1:0]  last_b_resp;
  logic        last_r_valid;
  logic        last_r_ready;
  logic [33:0] last_r_beat;

  // bitstream decoding
  int decode_base;
  int decode_position;

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  function automatic logic [119:0] random_pixels();
    return 120'({$urandom, $urandom, $urandom, $urandom});
  endfunction

  task automatic fail(string message);
    if (!bench_done) begin
      bench_done = 1'b1;
      $display("ERROR: %s", message);
      $display("  at %0.3f ns, core cycle %0d, test %s, case %s", $realtime, core_cycle, test_name, case_name);
      $display("  input beats accepted %0d, output beats checked %0d of %0d", in_accepted, out_index, out_limit);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  task automatic pass();
    if (!bench_done) begin
      bench_done = 1'b1;
      $display("FIGURE cycles %0d", core_cycle);
      $display("BENCH PASS");
      $finish;
    end
  endtask

  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge core_clk);
  endtask

  // next core edge is also a cfg_clk edge
  task automatic cfg_align();
    tick();
    while (cfg_clk != 1'b0) tick();
  endtask

  // reset windows, seen from the ports
  function automatic bit core_outputs_idle(longint k);
    return core_assert_cycle >= 0 && k > core_assert_cycle + RESET_LATENCY &&
           (core_reset_left > 0 || k <= core_release_cycle + 2);
  endfunction

  function automatic bit core_input_closed(longint k);
    return core_assert_cycle >= 0 && k > core_assert_cycle + RESET_LATENCY &&
           (core_reset_left > 0 || k <= core_release_cycle + CLEAR_CYCLES);
  endfunction

  function automatic bit core_slip(longint k);
    return core_assert_cycle >= 0 && k > core_assert_cycle && k <= core_assert_cycle + RESET_LATENCY;
  endfunction

  function automatic bit core_settled(longint k);
    return core_reset_count > 0 && core_reset_left == 0 && k > core_release_cycle + 2;
  endfunction

  function automatic bit cfg_outputs_idle(longint k);
    return cfg_assert_edge >= 0 && k > cfg_assert_edge + RESET_LATENCY &&
           (cfg_reset_left > 0 || k <= cfg_release_edge + 2);
  endfunction

  function automatic bit cfg_slip(longint k);
    return cfg_assert_edge >= 0 && k > cfg_assert_edge && k <= cfg_assert_edge + RESET_LATENCY;
  endfunction

  function automatic bit cfg_settled(longint k);
    return cfg_reset_count > 0 && cfg_reset_left == 0 && k > cfg_release_edge + 2;
  endfunction

  function automatic int frame_of_output(int beat);
    for (int f = 0; f < frame_count; f++) begin
      if (beat < frame_out_start[f] + frame_out_beats[f]) return f;
    end
    return frame_count;
  endfunction

  function automatic int frame_of_input(int beat);
    for (int f = 0; f < frame_count; f++) begin
      if (beat < frame_in_start[f] + frame_in_beats[f]) return f;
    end
    return frame_count;
  endfunction

  // port checks
  task automatic check_core_ports();
    longint k = core_cycle;
    bit     recent;

    if (core_outputs_idle(k) && m_axis_tvalid !== 1'b0) begin
      fail($sformatf("m_axis_tvalid is %b %0d cycles after core_rst_n fell", m_axis_tvalid, k - core_assert_cycle));
    end
    if (core_input_closed(k) && s_axis_tready !== 1'b0) begin
      if (core_reset_left > 0) begin
        fail($sformatf("s_axis_tready is %b while core_rst_n is low", s_axis_tready));
      end else begin
        fail($sformatf("s_axis_tready is %b %0d cycles after core_rst_n rose, before the head table can be cleared",
                       s_axis_tready, k - core_release_cycle));
      end
    end

    if (core_settled(k)) begin
      if ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready)) begin
        fail("unknown value on m_axis_tvalid or s_axis_tready after reset");
      end
      if (m_axis_tvalid && $isunknown({m_axis_tdata, m_axis_tkeep, m_axis_tlast})) begin
        fail("unknown value on m_axis_tdata, m_axis_tkeep or m_axis_tlast while m_axis_tvalid is high");
      end
      if (m_axis_tvalid && !m_axis_tlast && m_axis_tkeep !== 8'hFF) begin
        fail($sformatf("m_axis_tkeep is %h on a beat without m_axis_tlast", m_axis_tkeep));
      end
      if (m_axis_tvalid && m_axis_tlast && !(m_axis_tkeep inside {8'h01, 8'h03, 8'h07, 8'h0F, 8'h1F, 8'h3F, 8'h7F, 8'hFF})) begin
        fail($sformatf("m_axis_tkeep is %h on the last beat of a frame", m_axis_tkeep));
      end
    end

    // held beat stays put
    recent = core_assert_cycle >= 0 && k - 1 >= core_assert_cycle && (core_reset_left > 0 || k - 1 <= core_release_cycle + 2);
    if (!recent && core_settled(k - 1) && last_m_valid && !last_m_ready) begin
      if (m_axis_tvalid !== 1'b1) begin
        fail("m_axis_tvalid fell while m_axis_tready was low");
      end
      if ({m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== last_m_beat) begin
        fail("m_axis_tdata, m_axis_tkeep or m_axis_tlast changed while m_axis_tready was low");
      end
    end
  endtask

  task automatic check_cfg_ports();
    longint k = cfg_cycle;
    bit     recent;

    if (cfg_outputs_idle(k)) begin
      if ({s_axil_awready, s_axil_wready, s_axil_arready} !== 3'b000) begin
        fail($sformatf("AXI4-Lite ready %b%b%b (aw, w, ar) while cfg_rst_n is in effect",
                       s_axil_awready, s_axil_wready, s_axil_arready));
      end
      if ({s_axil_bvalid, s_axil_rvalid} !== 2'b00) begin
        fail($sformatf("s_axil_bvalid %b, s_axil_rvalid %b while cfg_rst_n is in effect", s_axil_bvalid, s_axil_rvalid));
      end
    end

    if (cfg_settled(k)) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_arready, s_axil_bvalid, s_axil_rvalid})) begin
        fail("unknown value on an AXI4-Lite ready or valid output after reset");
      end
      if (s_axil_bvalid && $isunknown(s_axil_bresp)) begin
        fail("unknown s_axil_bresp while s_axil_bvalid is high");
      end
      if (s_axil_rvalid && $isunknown({s_axil_rresp, s_axil_rdata})) begin
        fail("unknown s_axil_rdata or s_axil_rresp while s_axil_rvalid is high");
      end
      if (s_axil_awready !== s_axil_wready) begin
        fail($sformatf("s_axil_awready %b and s_axil_wready %b differ", s_axil_awready, s_axil_wready));
      end
    end

    // held responses stay put
    recent = cfg_assert_edge >= 0 && k - 1 >= cfg_assert_edge && (cfg_reset_left > 0 || k - 1 <= cfg_release_edge + 2);
    if (!recent && cfg_settled(k - 1)) begin
      if (last_b_valid && !last_b_ready && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== last_b_resp)) begin
        fail("write response changed or dropped while s_axil_bready was low");
      end
      if (last_r_valid && !last_r_ready && (s_axil_rvalid !== 1'b1 || {s_axil_rresp, s_axil_rdata} !== last_r_beat)) begin
        fail("read response changed or dropped while s_axil_rready was low");
      end
    end
  endtask

  // handshakes seen at this edge
  task automatic sample_stream_in();
    beat_t beat;

    if (!(s_axis_tvalid && s_axis_tready)) return;
    if (in_queue.size() == 0) begin
      fail("input beat accepted while the bench offered none");
      return;
    end
    beat = in_queue.pop_front();
    in_accepted++;
    last_progress_cycle = core_cycle;
    if (first_accept_cycle < 0) first_accept_cycle = core_cycle;

    // frame boundary
    if (input_closed) begin
      if (core_cycle - input_closed_cycle <= CLEAR_CYCLES) begin
        fail($sformatf("input beat accepted %0d cycles after the last beat of a frame, before the head table can be cleared",
                       core_cycle - input_closed_cycle));
      end
      if (out_active && out_index < input_closed_out_end) begin
        fail($sformatf("input beat accepted while output beat %0d of the previous frame had not left", out_index));
      end
      input_closed = 1'b0;
    end

    if (beat.index >= 0) begin
      int frame = frame_of_input(beat.index);
      case_accepted = beat.index + 1;
      if (beat.index % 16 == 0) block_cycle[beat.index / 16] = core_cycle;

      // inside a frame the input takes at most two beats in four cycles
      beat_cycle[beat.index % 3] = core_cycle;
      if (beat.index - frame_in_start[frame] >= 2 && core_cycle - beat_cycle[(beat.index + 1) % 3] < 4) begin
        fail($sformatf("input beats %0d and %0d of a frame taken %0d cycles apart", beat.index - 2, beat.index,
                       core_cycle - beat_cycle[(beat.index + 1) % 3]));
      end
      if (beat.index + 1 == frame_in_start[frame] + frame_in_beats[frame]) begin
        input_closed = 1'b1;
        input_closed_cycle = core_cycle;
        input_closed_out_end = frame_out_start[frame] + frame_out_beats[frame];
      end
    end
  endtask

  task automatic count_frame(int frame);
    int palette_blocks;
    int string_blocks;

    if (!count_frame_blocks(frame, palette_blocks, string_blocks)) begin
      fail($sformatf("expected bitstream of frame %0d does not parse as the specified block syntax", frame));
    end
    counted_frames++;
    counted_palette += palette_blocks;
    counted_string += string_blocks;
  endtask

  // the beat must continue the bitstream of at least one of the two frames
  task automatic check_either_beat();
    logic [72:0] beat = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    int          frames [2] = '{either_frame, either_other};

    foreach (frames[i]) begin
      int f = frames[i];

      if (either_beat >= frame_out_beats[f] || out_mem[frame_out_start[f] + either_beat][72:0] !== beat) begin
        either_alive[i] = 1'b0;
      end
    end
    if (either_alive == 2'b00) begin
      fail($sformatf("output beat %0d of the frame fits the bitstream of neither frame %0d nor frame %0d\n  got tdata %h tkeep %h tlast %b",
                     either_beat, either_frame, either_other, m_axis_tdata, m_axis_tkeep, m_axis_tlast));
      return;
    end
    either_beat++;
    last_output_cycle = core_cycle;
    last_progress_cycle = core_cycle;
    if (m_axis_tlast) begin
      if (either_alive == 2'b11) fail($sformatf("frames %0d and %0d have the same bitstream", either_frame, either_other));
      either_chosen = either_alive[0] ? either_frame : either_other;
      count_frame(either_chosen);
      either_frame = -1;
      out_index = out_limit;
    end
  endtask

  task automatic sample_stream_out();
    logic [79:0] expected;
    int          frame;

    if (!(m_axis_tvalid && m_axis_tready)) return;
    if (core_slip(core_cycle) || core_reset_count == 0) return;
    if (!out_active || out_index >= out_limit) begin
      fail($sformatf("unexpected output beat after %0d checked beats: tdata %h tkeep %h tlast %b",
                     out_index, m_axis_tdata, m_axis_tkeep, m_axis_tlast));
      return;
    end
    if (either_frame >= 0) begin
      check_either_beat();
      return;
    end
    expected = out_mem[out_index];
    if ({m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== expected[72:0]) begin
      frame = frame_of_output(out_index);
      fail($sformatf("output beat %0d (frame %0d, beat %0d of the frame) differs\n  got      tdata %h tkeep %h tlast %b\n  expected tdata %h tkeep %h tlast %b",
                     out_index, frame, out_index - frame_out_start[frame],
                     m_axis_tdata, m_axis_tkeep, m_axis_tlast,
                     expected[63:0], expected[71:64], expected[72]));
      return;
    end
    out_index++;
    last_output_cycle = core_cycle;
    last_progress_cycle = core_cycle;
    if (expected[72]) count_frame(frame_of_output(out_index - 1));
  endtask

  // accepted at T + 2 and answered at T + 4 in cfg_clk cycles, T being the first cycle offered on an idle channel
  function automatic longint idle_from(int id);
    longint from = transfer_offer_cycle[id];
    // the cycle in which the previous response is taken already counts as idle
    longint taken = (transfer_write[id] ? last_b_taken_cycle : last_r_taken_cycle) - 2;

    if (taken > from) from = taken;
    if (cfg_exit_cycle > from) from = cfg_exit_cycle;
    return from;
  endfunction

  task automatic check_accept_time(int id, string channel);
    longint expected = idle_from(id) + 6;

    transfer_ready_from[id] = expected - 6;
    if (transfer_offered[id] == 2'b11 && core_cycle != expected) begin
      fail($sformatf("%s of the transfer at %h taken %0d cfg_clk cycles after T, expected 2",
                     channel, transfer_addr[id], (core_cycle - expected + 6) / 2));
    end
  endtask

  task automatic check_response_time(int id);
    if (transfer_response_cycle[id] < 0) begin
      transfer_response_cycle[id] = core_cycle;
      if (transfer_ready_from[id] >= 0 && core_cycle != transfer_ready_from[id] + 10) begin
        fail($sformatf("response to the transfer at %h came %0d cfg_clk cycles after T, expected 4",
                       transfer_addr[id], (core_cycle - transfer_ready_from[id]) / 2));
      end
    end
  endtask

  task automatic sample_axil();
    longint k = cfg_cycle;
    int     id;

    if (withdraw_watch) begin
      if (s_axil_bvalid || s_axil_rvalid) begin
        fail($sformatf("response to an offer withdrawn at cfg_rst_n (bvalid %b, rvalid %b)", s_axil_bvalid, s_axil_rvalid));
      end
      if (s_axil_awready && s_axil_wready && !s_axil_awvalid && !s_axil_wvalid) withdraw_ready_seen[0] = 1'b1;
      if (s_axil_arready && !s_axil_arvalid) withdraw_ready_seen[1] = 1'b1;
    end

    // responses only for accepted requests
    if (s_axil_bvalid && !cfg_slip(k) && cfg_settled(k)) begin
      if (b_queue.size() == 0) begin
        fail("s_axil_bvalid without an outstanding write");
        return;
      end
      id = b_queue[0];
      if (transfer_addr_cycle[id] < 0 || transfer_data_cycle[id] < 0) begin
        fail($sformatf("s_axil_bvalid before the write to %h was accepted on both channels", transfer_addr[id]));
        return;
      end
      check_response_time(id);
    end
    if (s_axil_rvalid && !cfg_slip(k) && cfg_settled(k)) begin
      if (r_queue.size() == 0) begin
        fail("s_axil_rvalid without an outstanding read");
        return;
      end
      id = r_queue[0];
      if (transfer_addr_cycle[id] < 0) begin
        fail($sformatf("s_axil_rvalid before the read of %h was accepted", transfer_addr[id]));
        return;
      end
      check_response_time(id);
    end

    if (s_axil_bvalid && s_axil_bready && b_queue.size() > 0 && !cfg_slip(k)) begin
      id = b_queue.pop_front();
      last_b_taken_cycle = core_cycle;
      transfer_resp[id] = s_axil_bresp;
      transfer_end_cycle[id] = core_cycle;
      transfer_done[id] = 1'b1;
      last_progress_cycle = core_cycle;
      if (s_axil_bresp !== 2'b00) fail($sformatf("write to %h answered with response %b", transfer_addr[id], s_axil_bresp));
    end
    if (s_axil_rvalid && s_axil_rready && r_queue.size() > 0 && !cfg_slip(k)) begin
      id = r_queue.pop_front();
      last_r_taken_cycle = core_cycle;
      transfer_resp[id] = s_axil_rresp;
      transfer_rdata[id] = s_axil_rdata;
      transfer_end_cycle[id] = core_cycle;
      transfer_done[id] = 1'b1;
      last_progress_cycle = core_cycle;
      if (s_axil_rresp !== 2'b00) fail($sformatf("read of %h answered with response %b", transfer_addr[id], s_axil_rresp));
    end

    if (keep_offers && cfg_slip(k) && (s_axil_awvalid && s_axil_awready || s_axil_arvalid && s_axil_arready)) begin
      fail("an offer raised after cfg_rst_n fell was accepted before the reset took effect");
    end
    if (s_axil_awvalid && s_axil_awready) begin
      id = aw_queue.pop_front();
      transfer_addr_cycle[id] = core_cycle;
      if (cfg_settled(k)) check_accept_time(id, "write address");
    end
    if (s_axil_wvalid && s_axil_wready) begin
      id = w_queue.pop_front();
      transfer_data_cycle[id] = core_cycle;
      if (transfer_addr_cycle[id] != core_cycle) fail($sformatf("write data to %h taken apart from its address", transfer_addr[id]));
    end
    if (s_axil_arvalid && s_axil_arready) begin
      id = ar_queue.pop_front();
      transfer_addr_cycle[id] = core_cycle;
      if (cfg_settled(k)) check_accept_time(id, "read address");
    end
  endtask

  // resets
  task automatic abort_queue(ref int queue [$]);
    foreach (queue[i]) begin
      transfer_aborted[queue[i]] = 1'b1;
      transfer_done[queue[i]] = 1'b1;
    end
    queue.delete();
  endtask

  task automatic drop_accepted(ref int queue [$]);
    int kept [$];

    foreach (queue[i]) begin
      if (transfer_addr_cycle[queue[i]] >= 0) begin
        transfer_aborted[queue[i]] = 1'b1;
        transfer_done[queue[i]] = 1'b1;
      end else begin
        kept.push_back(queue[i]);
      end
    end
    queue = kept;
  endtask

  task automatic begin_reset(int kind);
    if ((kind & RESET_CORE) != 0) begin
      core_rst_n <= 1'b0;
      core_reset_left = core_reset_length;
      core_assert_cycle = core_cycle;
      core_reset_count++;
      in_queue.delete();
      reset_accepted = case_accepted;
      case_accepted = 0;
      input_closed = 1'b0;
      out_active = 1'b0;
      either_frame = -1;
      counted_frames = 0;
      counted_palette = 0;
      counted_string = 0;
      s_axis_tvalid <= 1'b0;
    end
    if ((kind & RESET_CFG) != 0) begin
      cfg_rst_n <= 1'b0;
      cfg_reset_left = 2 * cfg_reset_length;
      cfg_assert_edge = cfg_cycle;
      cfg_reset_count++;
      if (keep_offers) begin
        // offers not yet taken stay up, and only the transfers already accepted are lost
        drop_accepted(b_queue);
        drop_accepted(r_queue);
      end else begin
        abort_queue(aw_queue);
        abort_queue(w_queue);
        abort_queue(b_queue);
        abort_queue(ar_queue);
        abort_queue(r_queue);
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        s_axil_arvalid <= 1'b0;
        if (withdraw_data_set) s_axil_wdata <= withdraw_data;
      end
    end
    last_progress_cycle = core_cycle;
  endtask

  task automatic drive_resets();
    if (core_reset_left > 0) begin
      core_reset_left--;
      if (core_reset_left == 0) begin
        core_rst_n <= 1'b1;
        core_release_cycle = core_cycle;
        core_release_pending = 1'b1;
      end
    end
    if (cfg_reset_left > 0) begin
      cfg_reset_left--;
      if (cfg_reset_left == 0) begin
        cfg_rst_n <= 1'b1;
        cfg_release_edge = cfg_cycle;
        // the logic leaves reset at the second cfg_clk edge that reads the pin high
        cfg_exit_cycle = core_cycle + (cfg_edge ? 4 : 3);
        cfg_release_pending = 1'b1;
      end
    end

    if (plan_armed && transfer_start_cycle[plan_transfer] >= 0 && core_cycle == transfer_start_cycle[plan_transfer] + longint'(plan_offset)) begin
      plan_armed = 1'b0;
      plan_fired = 1'b1;
      begin_reset(plan_kind);
    end

    if (reset_request != 0) begin
      begin_reset(reset_request);
      reset_request = 0;
    end
  endtask

  // next values on the inputs
  task automatic drive_stream_in();
    bit    release_edge = core_release_pending;
    beat_t beat;

    core_release_pending = 1'b0;
    if (core_reset_left > 0) begin
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= random_pixels();
      return;
    end
    if (s_axis_tvalid && !s_axis_tready) return;

    if (pause_left > 0 && in_queue.size() > 0 && in_queue[0].index == pause_beat) begin
      pause_left--;
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= random_pixels();
      return;
    end

    // an offer made in the first cycle after reset ignores the gap setting
    if (in_queue.size() > 0 && (release_edge || !chance(in_gap_percent))) begin
      beat = in_queue[0];
      s_axis_tvalid <= 1'b1;
      s_axis_tdata <= beat.word[119:0];
      s_axis_tuser <= beat.word[120];
      s_axis_tlast <= beat.word[121];
    end else begin
      if (in_queue.size() > 0) in_gap_cycles++;
      s_axis_tvalid <= 1'b0;
      s_axis_tdata <= random_pixels();
      s_axis_tuser <= 1'($urandom);
      s_axis_tlast <= 1'($urandom);
    end
  endtask

  task automatic drive_stream_out();
    bit ready;

    if (out_release_cycle >= 0 && core_cycle >= out_release_cycle) begin
      out_stop_beat = -1;
      out_release_cycle = -1;
    end
    ready = !out_hold && out_index != out_stop_beat && chance(out_ready_percent);

    if (!ready) out_stall_cycles++;
    m_axis_tready <= ready;
  endtask

  task automatic note_start(int id, int channel, ref bit trigger);
    if (!transfer_offered[id][channel]) begin
      transfer_offered[id][channel] = 1'b1;
      if (transfer_offered[id] == 2'b11) transfer_offer_cycle[id] = core_cycle;
    end
    if (transfer_start_cycle[id] < 0) begin
      transfer_start_cycle[id] = core_cycle;
      if (plan_armed && id == plan_transfer && plan_offset == 0) trigger = 1'b1;
    end
  endtask

  task automatic drive_axil();
    bit release_edge = cfg_release_pending;
    bit trigger = 1'b0;
    int id;

    cfg_release_pending = 1'b0;
    s_axil_bready <= chance(axil_ready_percent);
    s_axil_rready <= chance(axil_ready_percent);
    if (cfg_reset_left > 0 && !keep_offers) begin
      s_axil_awvalid <= 1'b0;
      s_axil_wvalid <= 1'b0;
      s_axil_arvalid <= 1'b0;
      return;
    end

    if (!s_axil_awvalid || s_axil_awready) begin
      if (aw_queue.size() > 0 && (release_edge || chance(axil_valid_percent))) begin
        id = aw_queue[0];
        s_axil_awvalid <= 1'b1;
        s_axil_awaddr <= transfer_addr[id];
        note_start(id, 0, trigger);
      end else begin
        s_axil_awvalid <= 1'b0;
        s_axil_awaddr <= 12'($urandom);
      end
    end

    if (!s_axil_wvalid || s_axil_wready) begin
      if (w_queue.size() > 0 && !hold_write_data && (release_edge || chance(axil_valid_percent))) begin
        id = w_queue[0];
        s_axil_wvalid <= 1'b1;
        s_axil_wdata <= transfer_data[id];
        s_axil_wstrb <= transfer_strb[id];
        note_start(id, 1, trigger);
      end else begin
        s_axil_wvalid <= 1'b0;
        s_axil_wdata <= $urandom;
        s_axil_wstrb <= 4'($urandom);
      end
    end

    if (!s_axil_arvalid || s_axil_arready) begin
      if (ar_queue.size() > 0 && (release_edge || chance(axil_valid_percent))) begin
        id = ar_queue[0];
        s_axil_arvalid <= 1'b1;
        s_axil_araddr <= transfer_addr[id];
        // a read has only its address channel to offer
        transfer_offered[id] = 2'b10;
        note_start(id, 0, trigger);
      end else begin
        s_axil_arvalid <= 1'b0;
        s_axil_araddr <= 12'($urandom);
      end
    end

    if (trigger) begin
      plan_armed = 1'b0;
      plan_fired = 1'b1;
      begin_reset(plan_kind);
    end
  endtask

  task automatic save_samples();
    last_s_ready = s_axis_tready;
    last_m_valid = m_axis_tvalid;
    last_m_ready = m_axis_tready;
    last_m_beat = {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
    if (cfg_edge) begin
      last_b_valid = s_axil_bvalid;
      last_b_ready = s_axil_bready;
      last_b_resp = s_axil_bresp;
      last_r_valid = s_axil_rvalid;
      last_r_ready = s_axil_rready;
      last_r_beat = {s_axil_rresp, s_axil_rdata};
    end
  endtask

  // port driver
  always @(posedge core_clk) begin
    if (!bench_done) begin
      core_cycle++;
      cfg_edge = cfg_clk;
      if (cfg_edge) cfg_cycle++;

      // edges at which the input opens and at which a cfg reset clears the registers
      if (s_axis_tready === 1'b1 && last_s_ready !== 1'b1) ready_rise_cycle = core_cycle - 1;
      if (cfg_edge && cfg_assert_edge >= 0 && cfg_cycle == cfg_assert_edge + RESET_LATENCY) cfg_clear_cycle = core_cycle;

      check_core_ports();
      if (cfg_edge) check_cfg_ports();

      sample_stream_in();
      sample_stream_out();
      if (cfg_edge) sample_axil();

      drive_resets();

      drive_stream_in();
      drive_stream_out();
      if (cfg_edge) drive_axil();

      save_samples();

      // watchdog
      if (core_cycle - last_progress_cycle > STALL_LIMIT) begin
        fail($sformatf("watchdog: nothing moved for %0d cycles, %0d input beats still offered, output beat %0d of %0d",
                       STALL_LIMIT, in_queue.size(), out_index, out_limit));
      end
      if (core_cycle > RUN_LIMIT) begin
        fail($sformatf("watchdog: run exceeded %0d cycles", RUN_LIMIT));
      end
    end
  end

  // configuration transfers
  function automatic int new_transfer(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    int id = transfer_count;

    if (transfer_count >= TRANSFER_DEPTH) begin
      $display("ERROR: more than %0d AXI4-Lite transfers", TRANSFER_DEPTH);
      $display("BENCH FAIL");
      $finish;
    end
    transfer_count++;
    transfer_write[id] = write;
    transfer_addr[id] = addr;
    transfer_data[id] = data;
    transfer_strb[id] = strb;
    transfer_done[id] = 1'b0;
    transfer_aborted[id] = 1'b0;
    transfer_resp[id] = 2'b00;
    transfer_rdata[id] = 32'd0;
    transfer_start_cycle[id] = -1;
    transfer_offered[id] = 2'b00;
    transfer_offer_cycle[id] = -1;
    transfer_ready_from[id] = -1;
    transfer_response_cycle[id] = -1;
    transfer_addr_cycle[id] = -1;
    transfer_data_cycle[id] = -1;
    transfer_end_cycle[id] = -1;
    return id;
  endfunction

  function automatic int submit_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    int id = new_transfer(1'b1, addr, data, strb);

    aw_queue.push_back(id);
    w_queue.push_back(id);
    b_queue.push_back(id);
    return id;
  endfunction

  function automatic int submit_read(logic [11:0] addr);
    int id = new_transfer(1'b0, addr, 32'd0, 4'h0);

    ar_queue.push_back(id);
    r_queue.push_back(id);
    return id;
  endfunction

  task automatic wait_transfer(int id);
    while (!transfer_done[id]) tick();
  endtask

  task automatic axil_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    int id = submit_write(addr, data, strb);

    wait_transfer(id);
    if (transfer_aborted[id]) fail($sformatf("write to %h was cut off by a reset", addr));
  endtask

  task automatic axil_read(logic [11:0] addr, output logic [31:0] data);
    int id = submit_read(addr);

    wait_transfer(id);
    if (transfer_aborted[id]) fail($sformatf("read of %h was cut off by a reset", addr));
    data = transfer_rdata[id];
  endtask

  task automatic expect_read(logic [11:0] addr, logic [31:0] expected, string what, logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] data;

    axil_read(addr, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: read %h from %h, expected %h (mask %h)", what, data, addr, expected, mask));
    end
  endtask

  // case loading
  task automatic load_case(string name);
    int    fd;
    int    in_sum = 0;
    int    out_sum = 0;
    string path;

    case_name = name;
    path = {"tests/cases/", name, ".len.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    $fclose(fd);
    $readmemh(path, len_mem);
    $readmemh({"tests/cases/", name, ".in.hex"}, in_mem);
    $readmemh({"tests/cases/", name, ".out.hex"}, out_mem);
    $readmemh({"tests/cases/", name, ".cfg.hex"}, cfg_mem);

    in_total = len_mem[0];
    out_total = len_mem[1];
    frame_count = len_mem[2];
    if (frame_count < 1 || frame_count > FRAME_DEPTH || in_total > IN_DEPTH || out_total > OUT_DEPTH) begin
      fail($sformatf("case %s is outside the bench limits (%0d frames, %0d input beats, %0d output beats)",
                     name, frame_count, in_total, out_total));
      return;
    end
    for (int f = 0; f < frame_count; f++) begin
      frame_in_start[f] = in_sum;
      frame_in_beats[f] = len_mem[3 + 2 * f];
      frame_out_start[f] = out_sum;
      frame_out_beats[f] = len_mem[4 + 2 * f];
      in_sum += frame_in_beats[f];
      out_sum += frame_out_beats[f];
      if (frame_in_beats[f] == 0 || frame_in_beats[f] % 16 != 0 || in_mem[frame_in_start[f]][120] !== 1'b1) begin
        fail($sformatf("case %s: frame %0d does not start a whole block with tuser", name, f));
      end
    end
    if (in_sum != in_total || out_sum != out_total) begin
      fail($sformatf("case %s: frame lengths do not add up to the totals", name));
    end
    $display("case %s: %0d frames, %0d input beats, %0d output beats", name, frame_count, in_total, out_total);
  endtask

  // bitstream decoding, for the block counters
  function automatic int read_bits(int count);
    int value = 0;

    for (int i = 0; i < count; i++) begin
      int          byte_index = decode_position / 8;
      logic [79:0] word = out_mem[decode_base + byte_index / 8];

      value = (value << 1) | int'(word[8 * (byte_index % 8) + 7 - decode_position % 8]);
      decode_position++;
    end
    return value;
  endfunction

  function automatic int read_exp_golomb();
    int zeros = 0;
    int value = 1;

    while (read_bits(1) == 0 && zeros < 8) zeros++;
    for (int i = 0; i < zeros; i++) value = (value << 1) | read_bits(1);
    return value - 1;
  endfunction

  // returns 0 when the frame's bitstream does not parse
  function automatic bit count_frame_blocks(int frame, output int palette_blocks, output int string_blocks);
    int total_bits;
    int last_keep;

    palette_blocks = 0;
    string_blocks = 0;
    decode_base = frame_out_start[frame];
    decode_position = 0;
    last_keep = $countones(out_mem[frame_out_start[frame] + frame_out_beats[frame] - 1][71:64]);
    total_bits = 64 * (frame_out_beats[frame] - 1) + 8 * last_keep;

    for (int block = 0; block < frame_in_beats[frame] / 16; block++) begin
      int p = 0;

      if (read_bits(1) == 0) begin
        int used_count = read_bits(4);
        int escape_any = read_bits(1);
        int symbol_count = used_count + escape_any;
        int index_bits = 0;
        int escapes = 0;
        int symbols [64];

        palette_blocks++;
        if (used_count > 8 || symbol_count == 0) return 1'b0;
        for (int j = 0; j < used_count; j++) begin
          void'(read_bits(read_bits(1) != 0 ? 5 : 30));
        end
        while ((1 << index_bits) < symbol_count) index_bits++;

        if (symbol_count == 1) begin
          escapes = escape_any != 0 ? 64 : 0;
        end else begin
          while (p < 64) begin
            bit copy = (p >= 8) ? 1'(read_bits(1)) : 1'b0;
            int value = copy ? 0 : read_bits(index_bits);
            int length = read_exp_golomb() + 1;

            if (p + length > 64) return 1'b0;
            for (int q = p; q < p + length; q++) symbols[q] = copy ? symbols[q - 8] : value;
            p += length;
          end
          if (escape_any != 0) begin
            foreach (symbols[q]) if (symbols[q] == used_count) escapes++;
          end
        end
        for (int e = 0; e < escapes; e++) void'(read_bits(30));
      end else begin
        string_blocks++;
        while (p < 64) begin
          if (read_bits(1) != 0) begin
            void'(read_bits(12));
            p += read_bits(6) + 4;
          end else begin
            void'(read_bits(30));
            p++;
          end
        end
        if (p != 64) return 1'b0;
      end
      if (decode_position > total_bits) return 1'b0;
    end
    return total_bits - decode_position < 8;
  endfunction

  function automatic logic [31:0] counted_blocks();
    return {16'(counted_string), 16'(counted_palette)};
  endfunction

  task automatic check_status_counters();
    wait_idle();
    expect_read(ADDR_FRAMES, 32'(counted_frames & 16'hFFFF), "FRAMES after the case");
    expect_read(ADDR_BLOCKS, counted_blocks(), "BLOCKS after the case");
    expect_read(ADDR_STATUS, 32'd0, "STATUS when idle");
    $display("status: %0d frames, %0d palette-coded and %0d string-coded blocks", counted_frames, counted_palette,
             counted_string);
  endtask

  // busy falls once the head table has been cleared after the last frame
  task automatic wait_idle();
    logic [31:0] status;

    for (int i = 0; i < 100; i++) begin
      axil_read(ADDR_STATUS, status);
      if (status[0] == 1'b0) return;
      tick(20);
    end
    fail("STATUS busy stays set after the last frame");
  endtask

  // stream helpers
  task automatic queue_frame(int frame, bit stray_flags = 1'b0);
    for (int i = frame_in_start[frame]; i < frame_in_start[frame] + frame_in_beats[frame]; i++) begin
      beat_t beat;
      int    position = i - frame_in_start[frame];

      beat.word = in_mem[i];
      beat.index = i;
      // tuser on a later block and tlast inside a block have no effect
      if (stray_flags) begin
        if (position >= 16 && position % 16 == 0 && chance(15)) beat.word[120] = 1'b1;
        if (position % 16 != 15 && chance(5)) beat.word[121] = 1'b1;
      end
      in_queue.push_back(beat);
    end
  endtask

  // beats of a block without tuser are dropped while the input waits for a frame
  task automatic queue_stray_block();
    for (int i = 0; i < 16; i++) begin
      beat_t beat;

      beat.word = {6'd0, 1'b0, 1'b0, random_pixels()};
      beat.index = -1;
      in_queue.push_back(beat);
    end
  endtask

  task automatic wait_input_drained();
    while (in_queue.size() > 0) tick();
  endtask

  task automatic write_frame_cfg(int frame);
    int ids [3];
    bit cut;

    do begin
      while (hold_config_writes || cfg_reset_left > 0) tick();
      ids[0] = submit_write(ADDR_ESC_THRESHOLD, cfg_mem[3 * frame]);
      ids[1] = submit_write(ADDR_ROW_BLOCKS, cfg_mem[3 * frame + 1]);
      ids[2] = submit_write(ADDR_MAX_LINKS, cfg_mem[3 * frame + 2]);
      foreach (ids[i]) wait_transfer(ids[i]);
      cut = transfer_aborted[ids[0]] || transfer_aborted[ids[1]] || transfer_aborted[ids[2]];
    end while (cut);
  endtask

  // called once the output of every earlier frame has been checked
  task automatic expect_output(int first_frame, int last_frame);
    input_closed_out_end = frame_out_start[first_frame];
    out_index = frame_out_start[first_frame];
    out_limit = frame_out_start[last_frame] + frame_out_beats[last_frame];
    out_active = 1'b1;
  endtask

  // the next frame out is coded as the first frame or as the other
  task automatic expect_either(int frame, int other);
    expect_output(frame, frame);
    either_frame = frame;
    either_other = other;
    either_alive = 2'b11;
    either_beat = 0;
    either_chosen = -1;
  endtask

  // open and idle, so a beat offered now is taken at the next edge
  task automatic wait_input_open();
    while (s_axis_tready !== 1'b1 || in_queue.size() > 0) tick();
  endtask

  task automatic code_frames(int first_frame, int last_frame, bit stray_flags = 1'b0, int stray_percent = 0);
    for (int f = first_frame; f <= last_frame; f++) begin
      write_frame_cfg(f);
      if (chance(stray_percent)) queue_stray_block();
      queue_frame(f, stray_flags);
      wait_input_drained();
    end
  endtask

  task automatic wait_output_done();
    while (out_index < out_limit) tick();
    tick(200);
  endtask

  task automatic hold_output_at(int beat, int cycles);
    out_stop_beat = beat;
    while (out_index < beat) tick();
    tick(cycles);
    out_stop_beat = -1;
  endtask

  function automatic int max_block_interval(int frame, int first_block, int last_block);
    int base = frame_in_start[frame] / 16;
    int worst = 0;

    for (int k = first_block; k < last_block; k++) begin
      int interval = int'(block_cycle[base + k + 1] - block_cycle[base + k]);

      if (interval > worst) worst = interval;
    end
    return worst;
  endfunction

  function automatic longint frame_block_cycle(int frame, int block);
    int base = frame_in_start[frame] / 16;

    return block_cycle[base + block] - block_cycle[base];
  endfunction

  // throughput figure, printed only by a run whose input never paused and whose output was always ready
  task automatic report_worst_interval(int interval);
    if (in_gap_cycles != 0 || out_stall_cycles != 0) begin
      fail($sformatf("block interval asked for after %0d input gap cycles and %0d output stall cycles",
                     in_gap_cycles, out_stall_cycles));
      return;
    end
    $display("FIGURE block_interval_cycles %0d", interval);
    $display("FIGURE lanes %0d", LANES);
  endtask

  task automatic report_block_interval(int frame, output int interval);
    interval = 0;
    if (in_gap_cycles != 0 || out_stall_cycles != 0) begin
      fail($sformatf("block interval asked for after %0d input gap cycles and %0d output stall cycles",
                     in_gap_cycles, out_stall_cycles));
      return;
    end
    if (frame_in_beats[frame] < 49 * 16) begin
      fail($sformatf("frame %0d of case %s has fewer than 49 blocks for the interval figure", frame, case_name));
      return;
    end
    interval = max_block_interval(frame, 16, 48);
    $display("FIGURE block_interval_cycles %0d", interval);
    $display("FIGURE lanes %0d", LANES);
  endtask

  // reset helpers
  task automatic pulse_reset(int kind, int core_cycles = RESET_CYCLES, int cfg_cycles = RESET_CYCLES);
    core_reset_length = core_cycles;
    cfg_reset_length = cfg_cycles;
    reset_request = kind;
    while (reset_request != 0) tick();
  endtask

  task automatic wait_reset_done();
    while (core_reset_left > 0 || cfg_reset_left > 0) tick();
    tick(4);
  endtask

  task automatic start_up();
    wait_reset_done();
  endtask

  task automatic expect_register_values(logic [31:0] esc, logic [31:0] row, logic [31:0] max, string what);
    expect_read(ADDR_ESC_THRESHOLD, esc, {what, ", ESC_THRESHOLD"});
    expect_read(ADDR_ROW_BLOCKS, row, {what, ", ROW_BLOCKS"});
    expect_read(ADDR_MAX_LINKS, max, {what, ", MAX_LINKS"});
  endtask

  task automatic expect_reset_values(string what);
    expect_read(ADDR_ID, ID_VALUE, {what, ", ID"});
    expect_register_values(ESC_THRESHOLD_RESET, ROW_BLOCKS_RESET, MAX_LINKS_RESET, what);
  endtask

  // pick a frame of at least four blocks, preferring one whose configuration is not the reset one
  function automatic int pick_long_frame();
    int choice = -1;

    for (int f = 0; f < frame_count; f++) begin
      if (frame_in_beats[f] >= 64) begin
        if (choice < 0) choice = f;
        if (cfg_mem[3 * f] != ESC_THRESHOLD_RESET || cfg_mem[3 * f + 1] != ROW_BLOCKS_RESET ||
            cfg_mem[3 * f + 2] != MAX_LINKS_RESET) begin
          return f;
        end
      end
    end
    return choice;
  endfunction

  task automatic wait_inside_frame(int frame, int beats);
    while (case_accepted < frame_in_start[frame] + beats) tick();
  endtask

  // tests
  task automatic run_workload();
    int interval;

    load_case("workload");
    start_up();
    in_gap_percent = 0;
    out_ready_percent = 100;
    if (frame_in_beats[0] < 49 * 16) fail("workload case needs at least 49 blocks in its first frame");

    expect_output(0, frame_count - 1);
    code_frames(0, frame_count - 1);
    wait_output_done();

    report_block_interval(0, interval);
    $display("FIGURE traffic_start_ns %0.1f", (real'(first_accept_cycle) - 0.5) * period_ns);
    $display("FIGURE traffic_end_ns %0.1f", (real'(last_output_cycle) - 0.5) * period_ns);
    check_status_counters();
  endtask

  task automatic run_backpressure();
    int stall_frame;
    int write_frame;

    load_case("mixed");
    start_up();
    in_gap_percent = 35;
    out_ready_percent = 55;
    axil_valid_percent = 50;
    axil_ready_percent = 50;
    if (frame_count < 2) fail("mixed case needs at least two frames");
    stall_frame = $urandom_range(frame_count - 2);
    write_frame = pick_long_frame();
    if (write_frame < 0) fail("mixed case needs a frame of at least four blocks");

    expect_output(0, frame_count - 1);
    fork
      code_frames(0, frame_count - 1);

      // output held across a frame boundary
      begin
        int beat = frame_out_start[stall_frame] + frame_out_beats[stall_frame] - 1;

        hold_output_at(beat, 300 + $urandom_range(300));
      end

      // a write inside a frame applies to the next frame only
      begin
        int ids [3];

        wait_inside_frame(write_frame, 48 + $urandom_range(frame_in_beats[write_frame] - 49));
        if (case_accepted < frame_in_start[write_frame] + frame_in_beats[write_frame]) begin
          ids[0] = submit_write(ADDR_ESC_THRESHOLD, cfg_mem[3 * write_frame] ^ 32'h0000_0155);
          ids[1] = submit_write(ADDR_ROW_BLOCKS, cfg_mem[3 * write_frame + 1] ^ 32'h0000_0003);
          ids[2] = submit_write(ADDR_MAX_LINKS, cfg_mem[3 * write_frame + 2] ^ 32'h0000_0005);
          foreach (ids[i]) wait_transfer(ids[i]);
        end else begin
          fail("the frame ended before the mid-frame write could be issued");
        end
      end
    join
    wait_output_done();
    check_status_counters();
  endtask

  task automatic run_core_reset();
    logic [31:0] blocks_before;

    load_case("mixed");
    start_up();
    in_gap_percent = 10;
    out_ready_percent = 100;
    axil_valid_percent = 100;
    axil_ready_percent = 100;

    // first frame under held output
    out_hold = 1'b1;
    write_frame_cfg(0);
    queue_frame(0);
    while (m_axis_tvalid !== 1'b1) tick();
    tick($urandom_range(1, 150));
    if (out_index != 0) fail("output moved while m_axis_tready was held low");
    axil_read(ADDR_BLOCKS, blocks_before);
    $display("core reset after %0d input beats, BLOCKS reads %h", case_accepted, blocks_before);

    pulse_reset(RESET_CORE);

    // offered in the first cycle after the reset, accepted only once the design is ready
    queue_frame(0);
    expect_output(0, frame_count - 1);
    while (core_reset_left > 0) tick();
    out_hold = 1'b0;
    out_ready_percent = 70;
    tick(20);
    expect_read(ADDR_STATUS, 32'd1, "STATUS while the head table is cleared after a core reset");
    expect_read(ADDR_FRAMES, 32'd0, "FRAMES after a core reset");
    expect_read(ADDR_BLOCKS, 32'd0, "BLOCKS after a core reset");
    expect_register_values(cfg_mem[0], cfg_mem[1], cfg_mem[2], "configuration kept through a core reset");
    if (case_accepted != 0) fail("input beat accepted before the head table could be cleared");

    wait_input_drained();
    if (frame_count > 1) code_frames(1, frame_count - 1);
    wait_output_done();
    check_status_counters();

    resume_in_block();
  endtask

  task automatic queue_words(int first, int count, bit random_words = 1'b0);
    for (int i = first; i < first + count; i++) begin
      beat_t beat;

      beat.word = random_words ? {6'd0, 1'b0, 1'b0, random_pixels()} : in_mem[i];
      beat.index = -1;
      in_queue.push_back(beat);
    end
  endtask

  // core reset with a block partly taken, after which the sender goes on from the beat where it stopped
  task automatic resume_in_block();
    int target;
    int taken;
    int part;

    write_frame_cfg(0);
    wait_input_open();
    expect_output(0, 0);
    case_accepted = frame_in_start[0];
    queue_frame(0);
    target = frame_in_start[0] + 16 * (4 + $urandom_range(3)) + 3 + $urandom_range(9);
    while (case_accepted < target) tick();
    pulse_reset(RESET_CORE);
    taken = reset_accepted - frame_in_start[0];
    part = taken % 16;
    if (part == 0) fail("core reset fell between two blocks instead of inside one");
    $display("core reset after beat %0d of block %0d, the sender resumes with beat %0d", part - 1, taken / 16, part);

    // the first beat taken after the reset counts as beat 0, so the rest of the block and the whole next
    // frame, tuser included, are dropped in blocks of 16
    queue_words(frame_in_start[0] + taken, 16 - part);
    queue_words(frame_in_start[1], frame_in_beats[1]);
    wait_input_drained();
    tick(20);
    expect_read(ADDR_STATUS, 32'd0, "STATUS after a frame sent out of block step");
    expect_read(ADDR_FRAMES, 32'd0, "FRAMES after a frame sent out of block step");
    expect_read(ADDR_BLOCKS, 32'd0, "BLOCKS after a frame sent out of block step");

    // as many beats as were taken of the block before the reset bring the sender back into step
    queue_words(0, part, 1'b1);
    expect_output(0, 0);
    queue_frame(0);
    wait_input_drained();
    wait_output_done();
    check_status_counters();
  endtask

  task automatic run_cfg_reset();
    int reset_frame;
    int leads [$] = '{-1, 32, 33};
    int third;
    int copy;

    load_case("mixed");
    start_up();
    in_gap_percent = 10;
    out_ready_percent = 80;
    axil_valid_percent = 100;
    axil_ready_percent = 100;
    reset_frame = pick_long_frame();
    if (reset_frame < 0) fail("mixed case needs a frame of at least four blocks");

    expect_output(0, frame_count - 1);
    fork
      code_frames(0, frame_count - 1);

      begin
        int write_id;
        int read_id;
        int after_id;

        wait_inside_frame(reset_frame, 48);
        if (case_accepted >= frame_in_start[reset_frame] + frame_in_beats[reset_frame]) begin
          fail("the frame ended before the cfg reset could be placed");
        end
        hold_config_writes = 1'b1;

        // responses are held back so that both transfers are open when the reset comes
        axil_ready_percent = 0;
        write_id = submit_write(ADDR_ESC_THRESHOLD, 32'h0000_0ABC);
        read_id = submit_read(ADDR_ROW_BLOCKS);
        plan_transfer = write_id;
        plan_kind = RESET_CFG;
        plan_offset = 2 + $urandom_range(6);
        plan_fired = 1'b0;
        core_reset_length = RESET_CYCLES;
        cfg_reset_length = RESET_CYCLES;
        plan_armed = 1'b1;
        while (!plan_fired) tick();
        if (!transfer_aborted[write_id] || !transfer_aborted[read_id]) fail("transfers were not open when the cfg reset came");
        axil_ready_percent = 100;

        // read offered in the first cycle after the reset
        after_id = submit_read(ADDR_ESC_THRESHOLD);
        wait_transfer(after_id);
        if (transfer_aborted[after_id] || transfer_rdata[after_id] !== ESC_THRESHOLD_RESET) begin
          fail($sformatf("read in the first cycle after a cfg reset returned %h, expected %h",
                         transfer_rdata[after_id], ESC_THRESHOLD_RESET));
        end
        expect_reset_values("after a cfg reset");
        $display("cfg reset at input beat %0d of frame %0d", case_accepted - frame_in_start[reset_frame], reset_frame);
        hold_config_writes = 1'b0;
        axil_valid_percent = 60;
        axil_ready_percent = 60;
      end
    join
    wait_output_done();
    check_status_counters();

    load_case("config");
    in_gap_percent = 0;
    out_ready_percent = 100;
    axil_valid_percent = 100;
    axil_ready_percent = 100;

    // offers raised while the reset is in effect and kept up
    for (int delay = 1; delay <= 5; delay++) offers_through_cfg_reset(delay, 1'b0);
    offers_through_cfg_reset(2, 1'b1);

    third_block_lead(2, third);
    leads.push_back(third);
    check_cfg_reset_near_copy(leads);

    third_block_lead(3, third);
    copy_lead(3, 4, third, copy);
    withdrawn_offers_at_copy(copy);

    // written again after the reset, before the frame
    pulse_reset(RESET_CFG);
    wait_reset_done();
    write_frame_cfg(2);
    wait_input_open();
    expect_output(2, 2);
    queue_frame(2);
    wait_input_drained();
    wait_output_done();
    check_status_counters();
  endtask

  // a write and a read of ESC_THRESHOLD offered delay cfg_clk cycles after cfg_rst_n falls, and kept up
  task automatic offers_through_cfg_reset(int delay, bit address_first);
    logic [31:0] value = 32'($urandom_range(4095));
    int          write_id;
    int          read_id;
    string       note = address_first ? " (write address from before it)" : "";

    keep_offers = 1'b1;
    cfg_align();
    if (address_first) begin
      // the write address waits from before the reset, and the data come during it
      hold_write_data = 1'b1;
      write_id = submit_write(ADDR_ESC_THRESHOLD, value);
      tick(2);
    end
    pulse_reset(RESET_CFG);
    tick(2 * delay - 1);
    if (address_first) begin
      hold_write_data = 1'b0;
    end else begin
      write_id = submit_write(ADDR_ESC_THRESHOLD, value);
    end
    read_id = submit_read(ADDR_ESC_THRESHOLD);
    wait_transfer(write_id);
    wait_transfer(read_id);
    keep_offers = 1'b0;

    if (transfer_aborted[write_id] || transfer_aborted[read_id]) fail("an offer kept up through a cfg reset was lost");
    if (transfer_addr_cycle[write_id] <= cfg_exit_cycle || transfer_addr_cycle[read_id] != transfer_addr_cycle[write_id]) begin
      fail("a write and a read kept up through a cfg reset were not accepted together after it");
    end
    if (transfer_rdata[read_id] !== ESC_THRESHOLD_RESET) begin
      fail($sformatf("read accepted with a write after a cfg reset returned %h, expected the reset value", transfer_rdata[read_id]));
    end
    expect_read(ADDR_ESC_THRESHOLD, value, "ESC_THRESHOLD written by an offer kept up through a cfg reset");
    $display("cfg reset: write and read offered %0d cycles into the reset%s, taken in cycle T + %0d after it",
             delay, note, (transfer_addr_cycle[write_id] - cfg_exit_cycle) / 2 - 1);
  endtask

  // cfg_rst_n asserted so that the registers take their reset values lead cycles after the frame's first beat
  task automatic cfg_reset_near_first_beat(int lead, int frame = 2);
    longint next;
    longint reset_at;
    longint beat_at;
    longint last;

    // asserted at a cfg_clk edge, the reset clears the registers 6 core cycles later
    cfg_align();
    next = core_cycle + 1;
    if (lead <= 5) begin
      reset_at = next;
      beat_at = next + 5 - lead;
    end else begin
      beat_at = next + (lead - 5) % 2;
      reset_at = beat_at + lead - 5;
    end
    last = reset_at > beat_at ? reset_at : beat_at;
    for (longint at = next; at <= last; at++) begin
      if (at == reset_at) begin
        cfg_reset_length = RESET_CYCLES;
        reset_request = RESET_CFG;
      end
      if (at == beat_at) queue_frame(frame);
      if (at < last) tick();
    end
  endtask

  // The cycle of a frame's third block, counted from its first beat, follows the pipeline's schedule, so
  // it is measured on a plain run of the same frame before writes and resets are placed around it.
  task automatic third_block_lead(int frame, output int lead);
    int base = frame_in_start[frame] / 16;

    write_frame_cfg(frame);
    wait_input_open();
    expect_output(frame, frame);
    queue_frame(frame);
    wait_input_drained();
    wait_output_done();
    lead = int'(block_cycle[base + 2] - block_cycle[base]);
    $display("third block's first beat %0d cycles after the frame's first beat", lead);
  endtask

  task automatic check_cfg_reset_near_copy(int leads [$]);
    int base = frame_in_start[2] / 16;

    foreach (leads[i]) begin
      longint first;
      longint third;

      write_frame_cfg(2);
      wait_input_open();
      expect_either(2, 0);
      cfg_reset_near_first_beat(leads[i]);
      wait_reset_done();
      wait_input_drained();
      wait_output_done();
      first = block_cycle[base];
      third = block_cycle[base + 2];
      if (cfg_clear_cycle - first != longint'(leads[i])) begin
        fail($sformatf("cfg reset placed %0d cycles after the first beat instead of %0d", cfg_clear_cycle - first, leads[i]));
      end
      if (cfg_clear_cycle < first && either_chosen != 0) fail("a frame started after a cfg reset was not coded with the reset values");
      if (cfg_clear_cycle >= third && either_chosen != 2) fail("a cfg reset after the third block's first beat changed the frame");
      $display("cfg reset: registers cleared %0d cycles after the first beat, frame coded with the %0s values",
               leads[i], either_chosen == 0 ? "reset" : "written");
    end
  endtask

  // The copy of the configuration falls between the frame's first beat and its third block's, at a cycle
  // that the pipeline sets. It is found at the ports as the first lead of a cfg reset, counted from the
  // first beat, with which the frame is coded with the written values, so the copy falls in the cycle
  // before that reset clears the registers.
  task automatic copy_lead(int frame, int other, int third, output int lead);
    int base = frame_in_start[frame] / 16;
    int low = -1;
    int high = third;

    while (high - low > 1) begin
      int middle = (low + high) / 2;

      write_frame_cfg(frame);
      wait_input_open();
      expect_either(frame, other);
      cfg_reset_near_first_beat(middle, frame);
      wait_reset_done();
      wait_input_drained();
      wait_output_done();
      if (cfg_clear_cycle - block_cycle[base] != longint'(middle)) begin
        fail($sformatf("cfg reset placed %0d cycles after the first beat instead of %0d", cfg_clear_cycle - block_cycle[base], middle));
      end
      if (either_chosen == frame) high = middle;
      else low = middle;
    end
    $display("configuration copy in the cycle before a cfg reset %0d cycles after the first beat clears the registers", high);
    lead = high;
  endtask

  // A write of ESC_THRESHOLD = 2000 and a read are offered in cfg_clk cycle T on idle channels, with
  // ESC_THRESHOLD holding 100. cfg_rst_n falls at the start of T + 2, the ready cycle, and the master
  // drops its valids and drives 0xABC as write data. The registers clear at the edge that ends T + 4, so
  // that frame 3 copies the value held in T + 4. A withdrawn offer is no transfer: no response comes, and
  // the frame is coded with 100 or with 48.
  task automatic withdrawn_offers_at_copy(int lead);
    int     base = frame_in_start[3] / 16;
    int     write_id;
    int     read_id;
    longint next;
    longint beat_at;
    longint write_at;
    longint first;

    write_frame_cfg(3);
    expect_register_values(32'd100, ROW_BLOCKS_RESET, MAX_LINKS_RESET, "before the withdrawn offers");
    wait_input_open();
    expect_either(3, 4);

    // the reset falls 4 core cycles after the offer, and clears the registers 6 cycles after that
    cfg_align();
    next = core_cycle + 1;
    beat_at = next + (lead - 9) % 2;
    write_at = beat_at + lead - 9;
    for (longint at = next; at <= write_at; at++) begin
      if (at == beat_at) queue_frame(3);
      if (at == write_at) begin
        write_id = submit_write(ADDR_ESC_THRESHOLD, 32'd2000);
        read_id = submit_read(ADDR_ESC_THRESHOLD);
        plan_transfer = write_id;
        plan_kind = RESET_CFG;
        plan_offset = 4;
        plan_fired = 1'b0;
        core_reset_length = RESET_CYCLES;
        cfg_reset_length = RESET_CYCLES;
        withdraw_data = 32'h0000_0ABC;
        withdraw_data_set = 1'b1;
        withdraw_ready_seen = 2'b00;
        withdraw_watch = 1'b1;
        plan_armed = 1'b1;
      end
      tick();
    end
    while (!plan_fired) tick();
    wait_reset_done();
    withdraw_watch = 1'b0;
    withdraw_data_set = 1'b0;
    wait_input_drained();
    wait_output_done();

    first = block_cycle[base];
    if (transfer_start_cycle[write_id] != write_at || transfer_start_cycle[read_id] != write_at) begin
      fail("the withdrawn write and read were not offered together at T");
    end
    if (cfg_clear_cycle != write_at + 10 || cfg_clear_cycle - first != longint'(lead)) begin
      fail($sformatf("withdrawn offers: registers cleared %0d cycles after the offer and %0d after the first beat, expected 10 and %0d",
                     cfg_clear_cycle - write_at, cfg_clear_cycle - first, lead));
    end
    if (withdraw_ready_seen != 2'b11) fail("the ready cycle of the withdrawn offers did not fall in T + 2");
    if (!transfer_aborted[write_id] || !transfer_aborted[read_id] ||
        transfer_addr_cycle[write_id] >= 0 || transfer_addr_cycle[read_id] >= 0) begin
      fail("an offer withdrawn at cfg_rst_n was taken");
    end
    $display("cfg reset: write and read withdrawn in their ready cycle, frame coded with the %0s value",
             either_chosen == 3 ? "held" : "reset");
    expect_reset_values("after the withdrawn offers");
  endtask

  // one transfer with a reset at a fixed offset from its first valid
  task automatic reset_during_transfer(bit write, int kind, int offset, ref logic [31:0] esc_model);
    logic [31:0] value = 32'($urandom_range(4095));
    logic [11:0] addresses [4] = '{ADDR_ESC_THRESHOLD, ADDR_STATUS, ADDR_FRAMES, ADDR_ID};
    logic [11:0] address = addresses[offset % 4];
    int          id;
    int          after_id;

    cfg_align();
    id = write != 0 ? submit_write(ADDR_ESC_THRESHOLD, value) : submit_read(address);
    plan_transfer = id;
    plan_kind = kind;
    plan_offset = offset;
    plan_fired = 1'b0;
    core_reset_length = RESET_CYCLES;
    cfg_reset_length = RESET_CYCLES;
    plan_armed = 1'b1;
    while (!plan_fired) tick();

    if ((kind & RESET_CFG) != 0) begin
      after_id = submit_read(ADDR_ESC_THRESHOLD);
      wait_transfer(after_id);
      if (transfer_aborted[after_id] || transfer_rdata[after_id] !== ESC_THRESHOLD_RESET) begin
        fail($sformatf("read in the first cycle after a reset (kind %0d, offset %0d) returned %h",
                       kind, offset, transfer_rdata[after_id]));
      end
      esc_model = ESC_THRESHOLD_RESET;
    end else begin
      // the configuration side runs on through a core reset
      wait_transfer(id);
      if (transfer_aborted[id]) fail("transfer cut off by a core reset");
      if (write) begin
        esc_model = value;
      end else if (address == ADDR_ESC_THRESHOLD && transfer_rdata[id] !== esc_model ||
                   address == ADDR_ID && transfer_rdata[id] !== ID_VALUE ||
                   address == ADDR_FRAMES && transfer_rdata[id] !== 32'd0 ||
                   address == ADDR_STATUS && transfer_rdata[id][31:1] !== 31'd0) begin
        fail($sformatf("read of %h during a core reset at offset %0d returned %h", address, offset, transfer_rdata[id]));
      end
    end
    wait_reset_done();
    expect_read(ADDR_ESC_THRESHOLD, esc_model, $sformatf("ESC_THRESHOLD after reset kind %0d at offset %0d", kind, offset));
  endtask

  task automatic run_reset_both();
    logic [31:0] esc_model = ESC_THRESHOLD_RESET;
    int          span [2];

    load_case("short");
    axil_valid_percent = 100;
    axil_ready_percent = 100;

    // random start state, then both resets at their minimum
    tick(6);
    pulse_reset(RESET_BOTH);
    wait_reset_done();
    expect_reset_values("after both resets from a random start");

    // transfer lengths without a reset
    for (int write = 0; write < 2; write++) begin
      int id;

      cfg_align();
      id = write != 0 ? submit_write(ADDR_ESC_THRESHOLD, 32'd48) : submit_read(ADDR_FRAMES);
      wait_transfer(id);
      span[write] = int'(transfer_end_cycle[id] - transfer_start_cycle[id]) + 3;
    end

    for (int write = 0; write < 2; write++) begin
      for (int kind = RESET_CORE; kind <= RESET_BOTH; kind++) begin
        for (int offset = 0; offset <= span[write]; offset++) begin
          reset_during_transfer(write[0], kind, offset, esc_model);
        end
      end
    end
    $display("resets placed at offsets 0 to %0d of a read and 0 to %0d of a write", span[0], span[1]);

    pulse_reset(RESET_BOTH);
    wait_reset_done();
    expect_reset_values("after the last reset of both domains");
    expect_read(ADDR_FRAMES, 32'd0, "FRAMES after reset");
    expect_read(ADDR_BLOCKS, 32'd0, "BLOCKS after reset");

    in_gap_percent = 0;
    out_ready_percent = 100;
    expect_output(0, frame_count - 1);
    code_frames(0, frame_count - 1);
    wait_output_done();
    check_status_counters();

    // FRAMES and BLOCKS cleared and STATUS set by a core reset, read in the cycles around the change
    for (int offset = 3; offset <= 5; offset++) begin
      read_across_core_reset(ADDR_FRAMES, offset);
      read_across_core_reset(ADDR_BLOCKS, offset);
    end
    for (int offset = 0; offset <= 1; offset++) read_across_core_reset(ADDR_STATUS, offset);
    $display("status: FRAMES and BLOCKS read from 1 cycle before to 1 cycle after a core reset clears them, STATUS as it rises");
  endtask

  // a core reset asserted offset cycles after the read is offered
  task automatic read_across_core_reset(logic [11:0] address, int offset);
    logic [31:0] held;
    logic [31:0] expected;
    longint      sampled;
    longint      change;
    int          id;

    // the counters must hold something to be cleared
    if (address != ADDR_STATUS) begin
      write_frame_cfg(0);
      wait_input_open();
      expect_output(0, 0);
      queue_frame(0);
      wait_input_drained();
      wait_output_done();
    end
    wait_idle();
    held = address == ADDR_FRAMES ? 32'(counted_frames) : counted_blocks();

    cfg_align();
    id = submit_read(address);
    plan_transfer = id;
    plan_kind = RESET_CORE;
    plan_offset = offset;
    plan_fired = 1'b0;
    core_reset_length = RESET_CYCLES;
    plan_armed = 1'b1;
    while (!plan_fired) tick();
    wait_transfer(id);
    wait_reset_done();

    // the registers clear at edge 3 of the reset, and busy rises at edge 3 after it
    sampled = transfer_addr_cycle[id] + 1;
    if (address == ADDR_STATUS) begin
      change = core_release_cycle + 3;
      expected = sampled >= change ? 32'd1 : 32'd0;
    end else begin
      change = core_assert_cycle + RESET_LATENCY;
      expected = sampled >= change ? 32'd0 : held;
    end
    if (transfer_aborted[id] || transfer_rdata[id] !== expected) begin
      fail($sformatf("read of %h sampled %0d cycles after a core reset changed it returned %h, expected %h",
                     address, sampled - change, transfer_rdata[id], expected));
    end
  endtask

  task automatic run_case(string name, int gap, int ready, bit stray_flags = 1'b0);
    load_case(name);
    start_up();
    in_gap_percent = gap;
    out_ready_percent = ready;
    axil_valid_percent = ready;
    axil_ready_percent = ready;
    expect_output(0, frame_count - 1);
    code_frames(0, frame_count - 1, stray_flags);
    wait_output_done();
    check_status_counters();
  endtask

  // Frames 2 to 4 are built as the worst case of the schedule: the slowest parse, the packer's burst
  // blocks and the late write-back behind the slowest parse. The figure is the largest of the three.
  localparam int WORST_FIRST_FRAME = 2;
  localparam int PAUSED_FRAME = 4;
  localparam int PAUSED_FIRST = 24;

  // Pauses in cycles, counted from when the first beat of the paused block would be offered. With the
  // unpaused frame as reference, pauses of 40, 100 and 190 cycles before block 24 (a slowest parse) end
  // while the input still holds a block ahead, 212 ends as the palette unit starts the final pass of
  // block 23, 240 ends after it has finished, and after 300 the pipeline waits for block 24. The same
  // long pauses before block 25 make the pipeline wait for the block behind a slowest parse, so that
  // the seeds and the input's writes after the pause fall into that parse's interval.
  localparam int PAUSE_COUNT = 9;
  localparam int PAUSE_BLOCKS [PAUSE_COUNT] = '{24, 24, 24, 24, 24, 24, 25, 25, 25};
  localparam int PAUSE_LENGTHS [PAUSE_COUNT] = '{40, 100, 190, 212, 240, 300, 212, 240, 300};

  // The advance takes a block two cycles after its last word is written, one for the input's block
  // register and one for the advance itself, once the palette unit has its seeds. A block that completes
  // after the palette unit has begun its final pass has its seeds read only then: two cycles to start, the
  // eight seed reads behind at most six word reads of the final pass, two cycles to arrive and one to
  // mark them ready.
  localparam int ADVANCE_LATENCY = 2;
  localparam int SEED_LATENCY = 2 + 8 + 6 + 2 + 1;

  task automatic run_predictor();
    int     interval;
    int     worst = 0;
    int     largest = 0;
    int     blocks;
    longint reference [FRAME_DEPTH];
    string  seen;

    run_case("predictor", 0, 100);
    for (int f = WORST_FIRST_FRAME; f < frame_count; f++) begin
      interval = max_block_interval(f, 16, 48);
      $display("predictor: frame %0d, largest block interval %0d cycles over blocks 16 to 48", f, interval);
      if (interval > worst) worst = interval;
    end
    if (frame_count <= PAUSED_FRAME || frame_in_beats[PAUSED_FRAME] < 16 * (PAUSED_FIRST + 9)) begin
      fail("predictor case has no frame long enough for the input pauses");
    end
    report_worst_interval(worst);
    if (worst > INTERVAL_BOUND) begin
      fail($sformatf("block interval %0d cycles on the constructed worst case, bound %0d", worst, INTERVAL_BOUND));
    end

    // first beats of the frame without a pause
    blocks = frame_in_beats[PAUSED_FRAME] / 16;
    for (int j = 0; j < blocks; j++) reference[j] = frame_block_cycle(PAUSED_FRAME, j);

    for (int i = 0; i < PAUSE_COUNT; i++) begin
      int     paused = PAUSE_BLOCKS[i];
      longint late;
      longint allowed;
      longint cost = 0;
      int     after [4];

      pause_beat = frame_in_start[PAUSED_FRAME] + 16 * paused;
      pause_left = PAUSE_LENGTHS[i];
      expect_output(PAUSED_FRAME, PAUSED_FRAME);
      code_frames(PAUSED_FRAME, PAUSED_FRAME);
      wait_output_done();
      if (pause_left != 0) fail("input pause was not taken");

      // The paused block is complete once the next block's first beat is taken, and the pipeline took
      // it without a pause when the first beat of the block after that was taken, so the pause delays
      // the pipeline by the difference.
      late = frame_block_cycle(PAUSED_FRAME, paused + 1) - reference[paused + 2];
      allowed = late + SEED_LATENCY + ADVANCE_LATENCY;
      if (allowed < ADVANCE_LATENCY) allowed = ADVANCE_LATENCY;

      // from block 27 on the input waits for the pipeline again
      for (int j = paused + 3; j < blocks; j++) begin
        longint shift = frame_block_cycle(PAUSED_FRAME, j) - reference[j];

        if (shift > cost) cost = shift;
      end

      seen = "";
      foreach (after[m]) begin
        int j = paused + m;

        after[m] = int'(frame_block_cycle(PAUSED_FRAME, j + 1) - frame_block_cycle(PAUSED_FRAME, j));
        if (after[m] > largest) largest = after[m];
        seen = {seen, $sformatf(" %0d", after[m])};
      end
      $display("pause intervals:%s (pause %0d cycles, ending %0d cycles after block %0d was taken without it, block %0d complete %0d cycles after it was taken without it, later blocks %0d cycles later, allowed %0d)",
               seen, PAUSE_LENGTHS[i], frame_block_cycle(PAUSED_FRAME, paused) - reference[paused + 1],
               paused - 1, paused, late, cost, allowed);
      if (cost > allowed) begin
        fail($sformatf("a pause of %0d cycles before block %0d delays the later blocks by %0d cycles, allowed %0d",
                       PAUSE_LENGTHS[i], paused, cost, allowed));
      end
    end
    pause_beat = -1;
    $display("FIGURE pause_interval_cycles %0d", largest);
    check_status_counters();
  endtask

  task automatic run_colors();
    int blocks;
    int first_block;
    int last_block;
    int interval;

    run_case("colors", 0, 100);
    blocks = frame_in_beats[0] / 16;
    first_block = blocks >= 49 ? 16 : blocks / 4;
    last_block = blocks >= 49 ? 48 : (3 * blocks) / 4;
    interval = max_block_interval(0, first_block, last_block);
    $display("colors: largest block interval %0d cycles over blocks %0d to %0d", interval, first_block, last_block);
    if (interval > INTERVAL_BOUND) begin
      fail($sformatf("block interval %0d cycles with eight new colors per block, bound %0d", interval, INTERVAL_BOUND));
    end
  endtask

  task automatic run_frames();
    int stall_frame;

    load_case("frames");
    start_up();
    in_gap_percent = 10;
    out_ready_percent = 85;
    axil_valid_percent = 100;
    axil_ready_percent = 100;
    if (frame_count < 2) fail("frames case needs at least two frames");
    stall_frame = $urandom_range(frame_count - 2);

    expect_output(0, frame_count - 1);
    fork
      // each configuration is written right after the previous frame's last input beat
      for (int f = 0; f < frame_count; f++) begin
        write_frame_cfg(f);
        if (f == 0 || chance(50)) queue_stray_block();
        queue_frame(f);
        wait_input_drained();
      end

      hold_output_at(frame_out_start[stall_frame] + frame_out_beats[stall_frame] - 1, 400);
    join
    wait_output_done();
    check_status_counters();
  endtask

  task automatic check_strobes(logic [11:0] address, logic [31:0] mask, ref logic [31:0] model, input int count);
    for (int i = 0; i < count; i++) begin
      logic [31:0] data = $urandom;
      logic [3:0]  strb = 4'($urandom);

      axil_write(address, data, strb);
      for (int b = 0; b < 4; b++) begin
        if (strb[b]) model[8 * b +: 8] = data[8 * b +: 8];
      end
      model &= mask;
      expect_read(address, model, $sformatf("write of %h with strobes %b", data, strb));
    end
  endtask

  // frame 0 of the config case, with frame 1's ESC_THRESHOLD taking effect lead cycles after the first beat is taken
  task automatic write_near_first_beat(int lead, output int write_id);
    longint next;
    longint write_at;
    longint beat_at;
    longint last;

    // a write offered at a cfg_clk edge takes effect 8 core cycles later, and a beat offered at an edge is
    // taken at the next one
    cfg_align();
    next = core_cycle + 1;
    if (lead <= 7) begin
      write_at = next;
      beat_at = next + 7 - lead;
    end else begin
      beat_at = next + (lead - 7) % 2;
      write_at = beat_at + lead - 7;
    end
    last = write_at > beat_at ? write_at : beat_at;
    for (longint at = next; at <= last; at++) begin
      if (at == write_at) write_id = submit_write(ADDR_ESC_THRESHOLD, cfg_mem[3]);
      if (at == beat_at) queue_frame(0);
      if (at < last) tick();
    end
  endtask

  task automatic check_write_near_copy(int leads [$]);
    int base = frame_in_start[0] / 16;
    int late = 0;

    foreach (leads[i]) begin
      int     id;
      longint taken;
      longint first;
      longint third;

      write_frame_cfg(0);
      wait_input_open();
      expect_either(1, 0);
      write_near_first_beat(leads[i], id);
      wait_input_drained();
      wait_output_done();
      wait_transfer(id);
      taken = transfer_response_cycle[id] - 2;
      first = block_cycle[base];
      third = block_cycle[base + 2];
      if (taken - first != longint'(leads[i])) begin
        fail($sformatf("write placed %0d cycles after the first beat instead of %0d", taken - first, leads[i]));
      end
      if (taken < first && either_chosen != 1) fail("a write answered before the first beat did not apply to the frame");
      if (taken >= third && either_chosen != 0) fail("a write that took effect after the third block's first beat changed the frame");
      $display("registers: ESC_THRESHOLD taken %0d cycles after the first beat, third block at %0d, frame coded with the %0s value",
               leads[i], third - first, either_chosen == 1 ? "new" : "old");

      // the next frame takes the written value with nothing written in between
      if (taken >= third) begin
        expect_output(1, 1);
        queue_frame(1);
        wait_input_drained();
        wait_output_done();
        late++;
      end
    end
    if (late == 0) fail("no write took effect after the third block's first beat");
  endtask

  // lead counts core cycles from the change of the register in the core to the cycle that the read samples
  task automatic read_at_frame_end(logic [11:0] address, int lead);
    int          id;
    int          frames_before;
    longint      sampled;
    longint      change;
    logic [31:0] expected;

    write_frame_cfg(0);
    wait_input_open();
    expect_output(0, 0);
    out_stop_beat = out_limit - 1;
    queue_frame(0);
    while (out_index < out_limit - 1 || m_axis_tvalid !== 1'b1) tick();
    // long enough for the head-table clear, so the input opens a fixed time after the last beat leaves
    tick(400);
    frames_before = counted_frames;

    // the read is sampled 8 cycles after it is offered, FRAMES counts 2 cycles after the release and the
    // input opens 4 cycles after it
    cfg_align();
    id = submit_read(address);
    out_release_cycle = core_cycle + (address == ADDR_FRAMES ? 6 : 4) - lead;
    wait_transfer(id);
    wait_output_done();

    sampled = transfer_addr_cycle[id] + 1;
    if (address == ADDR_FRAMES) begin
      change = last_output_cycle + 1;
      expected = 32'(sampled >= change ? frames_before + 1 : frames_before);
    end else begin
      change = ready_rise_cycle;
      expected = sampled >= change ? 32'd0 : 32'd1;
    end
    if (sampled - change != longint'(lead)) begin
      fail($sformatf("read of %h sampled %0d cycles after the change instead of %0d", address, sampled - change, lead));
    end
    if (transfer_rdata[id] !== expected) begin
      fail($sformatf("read of %h sampled %0d cycles after the core changed it returned %h, expected %h", address,
                     sampled - change, transfer_rdata[id], expected));
    end
  endtask

  task automatic run_registers();
    logic [11:0] unmapped [8] = '{12'h01C, 12'h020, 12'h040, 12'h100, 12'h404, 12'h808, 12'hC0C, 12'hFFC};
    logic [11:0] read_only [4] = '{ADDR_ID, ADDR_STATUS, ADDR_FRAMES, ADDR_BLOCKS};
    logic [31:0] esc = ESC_THRESHOLD_RESET;
    logic [31:0] row = ROW_BLOCKS_RESET;
    logic [31:0] max = MAX_LINKS_RESET;
    int          same_cycle = 0;
    int          ids [$];
    int          leads [$] = '{-1, 0, 32, 33};
    int          third;

    load_case("config");
    start_up();
    axil_valid_percent = 100;
    axil_ready_percent = 100;

    // reset values
    wait_idle();
    expect_reset_values("reset value");
    expect_read(ADDR_STATUS, 32'd0, "STATUS reset value");
    expect_read(ADDR_FRAMES, 32'd0, "FRAMES reset value");
    expect_read(ADDR_BLOCKS, 32'd0, "BLOCKS reset value");
    foreach (unmapped[i]) expect_read(unmapped[i], 32'd0, "unmapped address");

    // byte strobes
    axil_write(ADDR_ESC_THRESHOLD, 32'hFFFF_FFFF);
    axil_write(ADDR_ROW_BLOCKS, 32'hFFFF_FFFF);
    axil_write(ADDR_MAX_LINKS, 32'hFFFF_FFFF);
    expect_register_values(ESC_THRESHOLD_MASK, ROW_BLOCKS_MASK, MAX_LINKS_MASK, "all ones written");
    esc = ESC_THRESHOLD_MASK;
    row = ROW_BLOCKS_MASK;
    max = MAX_LINKS_MASK;
    check_strobes(ADDR_ESC_THRESHOLD, ESC_THRESHOLD_MASK, esc, 12);
    check_strobes(ADDR_ROW_BLOCKS, ROW_BLOCKS_MASK, row, 12);
    check_strobes(ADDR_MAX_LINKS, MAX_LINKS_MASK, max, 12);

    // read-only and unmapped addresses ignore writes
    foreach (read_only[i]) axil_write(read_only[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) axil_write(unmapped[i], $urandom);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_STATUS, 32'd0, "STATUS after a write");
    expect_read(ADDR_FRAMES, 32'd0, "FRAMES after a write");
    expect_read(ADDR_BLOCKS, 32'd0, "BLOCKS after a write");
    expect_register_values(esc, row, max, "after writes to other addresses");
    foreach (unmapped[i]) expect_read(unmapped[i], 32'd0, "unmapped address after a write");

    // address bits 1:0 are ignored
    axil_write(ADDR_MAX_LINKS | 12'h003, 32'h0000_0005);
    max = 32'd5;
    expect_read(ADDR_MAX_LINKS | 12'h001, max, "MAX_LINKS at an unaligned address");
    expect_read(ADDR_ID | 12'h002, ID_VALUE, "ID at an unaligned address");

    // read and write to one register, the read placed around the write
    for (int skew = -2; skew <= 2; skew++) begin
      logic [31:0] previous = esc;
      logic [31:0] written = (esc ^ 32'h0000_0A5A) & ESC_THRESHOLD_MASK;
      longint      write_accept;
      longint      read_accept;
      int          write_id;
      int          read_id;

      cfg_align();
      if (skew < 0) begin
        read_id = submit_read(ADDR_ESC_THRESHOLD);
        tick(-2 * skew);
        write_id = submit_write(ADDR_ESC_THRESHOLD, written);
      end else begin
        write_id = submit_write(ADDR_ESC_THRESHOLD, written);
        tick(2 * skew);
        read_id = submit_read(ADDR_ESC_THRESHOLD);
      end
      wait_transfer(write_id);
      wait_transfer(read_id);
      write_accept = transfer_addr_cycle[write_id] > transfer_data_cycle[write_id] ? transfer_addr_cycle[write_id] : transfer_data_cycle[write_id];
      read_accept = transfer_addr_cycle[read_id];
      if (read_accept <= write_accept) begin
        if (read_accept == write_accept) same_cycle++;
        if (transfer_rdata[read_id] !== previous) begin
          fail($sformatf("read accepted %0d cycles before a write to the same register returned %h, expected the old %h",
                         write_accept - read_accept, transfer_rdata[read_id], previous));
        end
      end else if (transfer_rdata[read_id] !== written) begin
        fail($sformatf("read accepted %0d cycles after a write to the same register returned %h, expected the new %h",
                       read_accept - write_accept, transfer_rdata[read_id], written));
      end
      esc = written;
    end
    $display("registers: %0d reads accepted in the same cycle as a write to the same register", same_cycle);
    if (same_cycle == 0) fail("no read could be placed in the same cycle as a write to the same register");

    // back-to-back transfers
    for (int i = 0; i < 9; i++) begin
      logic [31:0] data = $urandom;

      case (i % 3)
        0: begin ids.push_back(submit_write(ADDR_ESC_THRESHOLD, data)); esc = data & ESC_THRESHOLD_MASK; end
        1: begin ids.push_back(submit_write(ADDR_ROW_BLOCKS, data)); row = data & ROW_BLOCKS_MASK; end
        default: begin ids.push_back(submit_write(ADDR_MAX_LINKS, data)); max = data & MAX_LINKS_MASK; end
      endcase
      ids.push_back(submit_read(ADDR_ID));
    end
    foreach (ids[i]) begin
      wait_transfer(ids[i]);
      if (!transfer_write[ids[i]] && transfer_rdata[ids[i]] !== ID_VALUE) fail("back-to-back read of ID returned a wrong value");
    end
    ids.delete();
    for (int i = 0; i < 9; i++) begin
      ids.push_back(submit_read(i % 3 == 0 ? ADDR_ESC_THRESHOLD : i % 3 == 1 ? ADDR_ROW_BLOCKS : ADDR_MAX_LINKS));
    end
    foreach (ids[i]) begin
      logic [31:0] expected = i % 3 == 0 ? esc : i % 3 == 1 ? row : max;

      wait_transfer(ids[i]);
      if (transfer_rdata[ids[i]] !== expected) begin
        fail($sformatf("back-to-back read %0d returned %h, expected %h", i, transfer_rdata[ids[i]], expected));
      end
    end

    // random valid and ready delays
    axil_valid_percent = 40;
    axil_ready_percent = 35;
    check_strobes(ADDR_ESC_THRESHOLD, ESC_THRESHOLD_MASK, esc, 6);
    check_strobes(ADDR_ROW_BLOCKS, ROW_BLOCKS_MASK, row, 6);
    check_strobes(ADDR_MAX_LINKS, MAX_LINKS_MASK, max, 6);
    foreach (unmapped[i]) expect_read(unmapped[i], 32'd0, "unmapped address with random delays");

    // status counters around a short case
    axil_valid_percent = 100;
    axil_ready_percent = 100;
    in_gap_percent = 0;
    out_ready_percent = 100;
    expect_output(0, frame_count - 1);
    fork
      code_frames(0, frame_count - 1);

      // the last beat is held to read the counters while the frame is still open
      begin
        out_stop_beat = out_limit - 1;
        while (out_index < out_limit - 1 || m_axis_tvalid !== 1'b1) tick();
        tick(20);
        expect_read(ADDR_STATUS, 32'd1, "STATUS with the last beat held");
        expect_read(ADDR_FRAMES, 32'(counted_frames), "FRAMES with the last beat held");
        out_stop_beat = -1;
      end
    join
    wait_output_done();

    third_block_lead(0, third);
    leads.push_back(third - 1);
    leads.push_back(third);
    check_write_near_copy(leads);

    // status reads in the cycles around a change
    for (int lead = -1; lead <= 1; lead++) begin
      read_at_frame_end(ADDR_FRAMES, lead);
      read_at_frame_end(ADDR_STATUS, lead);
    end
    $display("registers: FRAMES and STATUS read sampled from 1 cycle before to 1 cycle after each change");
    check_status_counters();
  endtask

  // sequence
  initial begin
    bench_done = 1'b0;
    core_cycle = 0;
    cfg_cycle = 0;
    last_progress_cycle = 0;
    cfg_edge = 1'b0;
    case_name = "none";

    reset_request = 0;
    core_reset_length = 2 * RESET_CYCLES;
    cfg_reset_length = 2 * RESET_CYCLES;
    core_reset_count = 0;
    cfg_reset_count = 0;
    core_release_pending = 1'b0;
    cfg_release_pending = 1'b0;
    core_release_cycle = -1;
    cfg_release_edge = -1;
    plan_armed = 1'b0;
    plan_kind = 0;
    plan_offset = 0;
    plan_transfer = 0;
    plan_fired = 1'b0;

    in_gap_percent = 0;
    in_accepted = 0;
    case_accepted = 0;
    input_closed = 1'b0;
    input_closed_cycle = 0;
    input_closed_out_end = 0;
    first_accept_cycle = -1;
    in_gap_cycles = 0;
    pause_beat = -1;
    pause_left = 0;
    out_stall_cycles = 0;
    out_active = 1'b0;
    out_index = 0;
    out_limit = 0;
    out_ready_percent = 100;
    out_hold = 1'b0;
    out_stop_beat = -1;
    out_release_cycle = -1;
    last_output_cycle = 0;
    either_frame = -1;
    either_other = -1;
    either_alive = 2'b00;
    either_beat = 0;
    either_chosen = -1;
    counted_frames = 0;
    counted_palette = 0;
    counted_string = 0;
    ready_rise_cycle = -1;
    reset_accepted = 0;
    transfer_count = 0;
    transfer_start_cycle[0] = -1;
    axil_valid_percent = 100;
    axil_ready_percent = 100;
    hold_config_writes = 1'b0;
    hold_write_data = 1'b0;
    keep_offers = 1'b0;
    cfg_clear_cycle = -1;
    last_b_taken_cycle = -1;
    last_r_taken_cycle = -1;
    cfg_exit_cycle = -1;
    last_s_ready = 1'b0;
    last_m_valid = 1'b0;
    last_m_ready = 1'b0;
    last_m_beat = '0;
    last_b_valid = 1'b0;
    last_b_ready = 1'b0;
    last_b_resp = 2'b00;
    last_r_valid = 1'b0;
    last_r_ready = 1'b0;
    last_r_beat = '0;

    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b0;
    s_axil_awvalid = 1'b0;
    s_axil_awaddr = '0;
    s_axil_wvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_bready = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_araddr = '0;
    s_axil_rready = 1'b0;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // reset_both starts from the random state that the simulator gives, every other run starts in reset
    if (test_name == "reset_both") begin
      core_rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      core_reset_left = 0;
      cfg_reset_left = 0;
      core_assert_cycle = -1;
      cfg_assert_edge = -1;
    end else begin
      core_rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      core_reset_left = core_reset_length;
      cfg_reset_left = 2 * cfg_reset_length;
      core_assert_cycle = 0;
      cfg_assert_edge = 0;
      core_reset_count = 1;
      cfg_reset_count = 1;
    end

    $display("test %s, seed %0d, core_clk period %0.4f ns, LANES %0d", test_name, seed, period_ns, LANES);
    if (test_name == "workload") run_workload();
    else if (test_name == "backpressure") run_backpressure();
    else if (test_name == "core_reset") run_core_reset();
    else if (test_name == "cfg_reset") run_cfg_reset();
    else if (test_name == "reset_both") run_reset_both();
    else if (test_name == "predictor") run_predictor();
    else if (test_name == "matcher") run_case("matcher", 15, 75);
    else if (test_name == "frames") run_frames();
    else if (test_name == "colors") run_colors();
    else if (test_name == "random") run_case("random", 20, 70, 1'b1);
    else if (test_name == "registers") run_registers();
    else fail($sformatf("unknown test %s", test_name));
    pass();
  end

endmodule
