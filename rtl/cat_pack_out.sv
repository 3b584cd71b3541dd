module cat_pack_out (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        push,
  input  logic [63:0] push_word,
  input  logic [7:0]  push_keep,
  input  logic        push_last,
  output logic        full,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        m_axis_tlast,
  output logic        frame_sent
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0][63:0] queue_data;
  logic [DEPTH-1:0][7:0]  queue_keep;
  logic [DEPTH-1:0]       queue_last;
  logic [2:0]             write_pointer;
  logic [2:0]             out_pointer;
  logic [2:0]             read_pointer;
  logic                   available;
  logic                   load;
  logic [63:0]            byte_order;
  logic [63:0]            m_axis_tdata_n;
  logic                   sent_last;
  logic                   sent_parity;

  // out_pointer names the entry held in the output registers
  assign read_pointer = out_pointer + 3'd1;
  assign available    = write_pointer != read_pointer;
  assign full         = (write_pointer - read_pointer) == 3'(DEPTH);

  // the first bit of the word is bit 7 of byte 0
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      byte_order[8*j +: 8] = push_word[63-8*j -: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
    end else if (push) begin
      write_pointer <= write_pointer + 3'd1;
    end
  end

  // one gate for each queue entry
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic [7:0]  keep;
    logic        last;

    cat_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && (write_pointer[1:0] == 2'(k))),
      .rst         (1'b0),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= byte_order;
      keep <= push_keep;
      last <= push_last;
    end

    assign queue_data[k] = data;
    assign queue_keep[k] = keep;
    assign queue_last[k] = last;
  end

  // m_axis_tready only enables the output registers
  assign load = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tkeep  <= '0;
      m_axis_tlast  <= 1'b0;
      out_pointer   <= '1;
    end else if (load) begin
      m_axis_tvalid <= available;
      if (available) begin
        m_axis_tkeep <= queue_keep[read_pointer[1:0]];
        m_axis_tlast <= queue_last[read_pointer[1:0]];
        out_pointer  <= read_pointer;
      end
    end
  end

  // port register on the ungated clock, stored complemented
  always_ff @(posedge clk) begin
    if (load && available) begin
      m_axis_tdata_n <= ~queue_data[read_pointer[1:0]];
    end
  end

  assign m_axis_tdata = ~m_axis_tdata_n;

  // a last beat was taken when the output registers moved on from it
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_last   <= 1'b0;
      sent_parity <= 1'b0;
    end else begin
      sent_last   <= m_axis_tvalid && m_axis_tlast;
      sent_parity <= out_pointer[0];
    end
  end

  assign frame_sent = sent_last && ((out_pointer[0] != sent_parity) || !m_axis_tvalid);

endmodule
