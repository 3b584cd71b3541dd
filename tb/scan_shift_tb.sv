`timescale 1ns/1ps

module scan_shift_tb;

  // chain table and flop probes, written by the chain trace
  `include "scan_chains.svh"

  function automatic int longest_chain();
    int length = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > length) begin
        length = CHAIN_LENGTH[chain];
      end
    end
    return length;
  endfunction

  localparam int MAX_LENGTH = longest_chain();
  localparam int SHIFT_CYCLES = 2 * MAX_LENGTH;
  localparam int REPORT_LIMIT = 20;

  logic                   core_clk = 1'b0;
  logic                   cfg_clk = 1'b0;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  logic [CHAIN_COUNT-1:0] scan_out;

  // shift mode with the resets inactive at the pins
  cataract dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .s_axis_tdata   ('0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b0),
    .m_axis_tlast   (),
    .s_axil_awaddr  ('0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   ('0),
    .s_axil_wstrb   ('0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  ('0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // both clocks at 100 MHz, rising together
  always #5 core_clk = ~core_clk;
  always #5 cfg_clk = ~cfg_clk;

  // Expected chain contents in the probes' order. Each chain is a contiguous range, so one shift of
  // the whole vector moves every chain by a flop, and the bit that leaves a chain lands on the head
  // of the next, where it is overwritten. A bit is known once it came from scan_in.
  logic [FLOP_COUNT-1:0] expected = '0;
  logic [FLOP_COUNT-1:0] known = '0;
  int                    wrong_bits = 0;
  int                    checked_out [CHAIN_COUNT];

  task automatic report(input string text);
    wrong_bits++;
    if (wrong_bits <= REPORT_LIMIT) begin
      $error("%s", text);
    end
  endtask

  task automatic check_chains(input int cycle);
    logic [FLOP_COUNT-1:0] differ;
    int                    last;

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      last = CHAIN_FIRST[chain] + CHAIN_LENGTH[chain] - 1;
      if (known[last]) begin
        if (scan_out[chain] !== (expected[last] ^ CHAIN_INVERTED[chain])) begin
          report($sformatf("chain %0d: scan_out bit %0d is %b, expected %b (cycle %0d)", chain,
            cycle - CHAIN_LENGTH[chain], scan_out[chain], expected[last] ^ CHAIN_INVERTED[chain], cycle));
        end
        checked_out[chain]++;
      end
    end

    differ = (flop_value ^ expected) & known;
    if (differ !== '0) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
          if (differ[CHAIN_FIRST[chain] + position] !== 1'b0) begin
            report($sformatf("chain %0d: flop %0d (probe %0d) holds %b, expected %b (cycle %0d)", chain, position,
              CHAIN_FIRST[chain] + position, flop_value[CHAIN_FIRST[chain] + position],
              expected[CHAIN_FIRST[chain] + position], cycle));
          end
        end
      end
    end
  endtask

  initial begin
    if (CHAIN_COUNT != $bits(scan_in)) begin
      $fatal(1, "chain table has %0d chains, the block %0d", CHAIN_COUNT, $bits(scan_in));
    end
    foreach (checked_out[chain]) begin
      checked_out[chain] = 0;
    end

    // the first pattern loads, the second unloads it
    scan_in = CHAIN_COUNT'($urandom());
    for (int cycle = 1; cycle <= SHIFT_CYCLES; cycle++) begin
      @(negedge core_clk);
      expected = expected << 1;
      known = known << 1;
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        expected[CHAIN_FIRST[chain]] = scan_in[chain];
        known[CHAIN_FIRST[chain]] = 1'b1;
      end

      check_chains(cycle);
      scan_in = CHAIN_COUNT'($urandom());
    end

    // every bit of the first pattern must have left its chain and been compared
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (checked_out[chain] != SHIFT_CYCLES - CHAIN_LENGTH[chain] + 1) begin
        $error("chain %0d: %0d scan_out bits compared of %0d", chain, checked_out[chain],
          SHIFT_CYCLES - CHAIN_LENGTH[chain] + 1);
        wrong_bits++;
      end
    end

    if (wrong_bits == 0) begin
      $display("SCANSHIFT PASS chains=%0d flops=%0d cycles=%0d", CHAIN_COUNT, FLOP_COUNT, SHIFT_CYCLES);
    end else begin
      $error("SCANSHIFT FAIL wrong_bits=%0d", wrong_bits);
    end
    $finish;
  end

endmodule
