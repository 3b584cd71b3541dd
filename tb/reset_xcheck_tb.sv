`timescale 1ns/1ps

module reset_xcheck_tb;

  import cataract_pkg::*;

  logic                   core_clk = 1'b0;
  logic                   cfg_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic                   cfg_rst_n = 1'b0;
  logic [119:0]           s_axis_tdata = '0;
  logic                   s_axis_tvalid = 1'b0;
  logic                   s_axis_tready;
  logic                   s_axis_tlast = 1'b0;
  logic                   s_axis_tuser = 1'b0;
  logic [63:0]            m_axis_tdata;
  logic [7:0]             m_axis_tkeep;
  logic                   m_axis_tvalid;
  logic                   m_axis_tready = 1'b1;
  logic                   m_axis_tlast;
  logic [11:0]            s_axil_awaddr = '0;
  logic                   s_axil_awvalid = 1'b0;
  logic                   s_axil_awready;
  logic [31:0]            s_axil_wdata = '0;
  logic [3:0]             s_axil_wstrb = '0;
  logic                   s_axil_wvalid = 1'b0;
  logic                   s_axil_wready;
  logic [1:0]             s_axil_bresp;
  logic                   s_axil_bvalid;
  logic                   s_axil_bready = 1'b1;
  logic [11:0]            s_axil_araddr = '0;
  logic                   s_axil_arvalid = 1'b0;
  logic                   s_axil_arready;
  logic [31:0]            s_axil_rdata;
  logic [1:0]             s_axil_rresp;
  logic                   s_axil_rvalid;
  logic                   s_axil_rready = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_out;

  cataract dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // clocks, cfg_clk rising with every other core_clk edge
  always #0.561 core_clk = ~core_clk;
  always #1.122 cfg_clk = ~cfg_clk;

  // control outputs that must be known
  logic [19:0] control;

  assign control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tkeep, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp, s_axil_arready, s_axil_rvalid, s_axil_rresp};

  int unknown_cycles;

  initial begin
    unknown_cycles = 0;

    // both resets at their minimum length, from an unknown start
    repeat (4) @(posedge cfg_clk);
    core_rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    // synchronizer latency, then every control output must be known
    repeat (4) @(posedge cfg_clk);
    repeat (400) begin
      @(posedge core_clk);
      if ($isunknown(control)) begin
        unknown_cycles = unknown_cycles + 1;
        $error("control output unknown after reset: %b", control);
      end
    end

    if (unknown_cycles == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
