// Register ring node

module top_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        lclk_d4,
  input  logic        rst_d4_n,
  input  logic        test_mode,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // register access in lclk_d4, read data the cycle after cmd_valid; the ID
  // register (cmd_addr bit 10) is answered here
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [10:0] cmd_addr,
  output logic [15:0] cmd_wdata,
  input  logic [15:0] cmd_rdata
);

  localparam int          RING_DELAY = 12;
  localparam int          FREE_STAGES = 4;
  localparam logic [15:0] ID_ADDR    = 16'h0400;
  localparam logic [15:0] ID_VALUE   = 16'h4C52;

  localparam logic [1:0] ST_OK        = 2'd0;
  localparam logic [1:0] ST_NOT_READY = 2'd1;
  localparam logic [1:0] ST_BUSY      = 2'd2;
  localparam logic [1:0] ST_BAD_ADDR  = 2'd3;

  // Ring-side reset
  logic ring_sync_n;

  lrx_rstsync u_ring_rst (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_sync_n)
  );

  // lclk_d4-side reset, from either pin
  logic ring_d4_n;
  logic side_rst_n;

  lrx_rstsync u_d4_rst (
    .clk       (lclk_d4),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_d4_n)
  );

  assign side_rst_n = rst_d4_n & ring_d4_n;

  // Handshake wires
  logic        req_q;
  logic        req_write;
  logic [10:0] req_addr;
  logic [15:0] req_wdata;
  logic        ack_q;
  logic [15:0] ack_data;
  logic        ready_q;
  logic        ack_s;
  logic        ready_s;

  // Word position
  // The count restarts on every gap, so it needs no reset.
  logic [1:0] word_index;
  logic       word0;
  logic       word1;
  logic       word2;

  assign word0 = ring_in_valid & (word_index == 2'd0);
  assign word1 = ring_in_valid & (word_index == 2'd1);
  assign word2 = ring_in_valid & (word_index == 2'd2);

  always_ff @(posedge ring_clk) begin
    if (!ring_in_valid || word2) begin
      word_index <= 2'd0;
    end else begin
      word_index <= word_index + 2'd1;
    end
  end

  // Frame header
  logic        frame_mine;
  logic        frame_write;
  logic [15:0] frame_addr;

  always_ff @(posedge ring_clk) begin
    if (word0) begin
      frame_mine  <= ~ring_in_data[15] & (ring_in_data[11:8] == 4'd0);
      frame_write <= ring_in_data[14];
    end
    if (word1) begin
      frame_addr <= ring_in_data;
    end
  end

  // Request decision at word 2
  logic       pend_q;
  logic       done_q;
  logic       busy;
  logic       addr_id;
  logic       addr_link;
  logic       mine;
  logic       launch;
  logic [1:0] answer;

  assign busy      = pend_q | req_q | ack_s;
  assign addr_id   = frame_addr == ID_ADDR;
  assign addr_link = frame_addr[15:10] == 6'd0;
  assign mine      = word2 & frame_mine;
  assign launch     = mine & ready_s & ~busy & (addr_link | addr_id);

  always_comb begin
    if (!ready_s) begin
      answer = ST_NOT_READY;
    end else if (busy) begin
      answer = ST_BUSY;
    end else if (!addr_link && !addr_id) begin
      answer = ST_BAD_ADDR;
    end else begin
      answer = ST_OK;
    end
  end

  // Delay line
  // Every word spends exactly RING_DELAY cycles here. The first FREE_STAGES
  // stages have no reset, to cover the synchronizer's delay: a word that
  // arrives in the first cycle after ring_rst_n rises reaches the reset
  // stages only after their reset has ended. mark_w0 and mark_w2 flag the
  // words of the frame that waits for the handshake.
  // Packed, so that every reading of the RTL names each flop the same way
  logic [RING_DELAY-1:0]        line_valid;
  logic [RING_DELAY-1:0] [15:0] line_data;
  logic [RING_DELAY-1:0]        mark_w0;
  logic [RING_DELAY-1:0]        mark_w2;
  logic [15:0] entry_data;
  logic [15:0] rewrite_w0;

  always_comb begin
    entry_data = ring_in_data;
    if (word0 && !ring_in_data[15] && ring_in_data[11:8] != 4'd0) begin
      entry_data[11:8] = ring_in_data[11:8] - 4'd1;
    end
  end

  // Word 0 of a frame for this node sits in stage 1 while word 2 enters
  always_comb begin
    rewrite_w0        = line_data[1];
    rewrite_w0[15]    = 1'b1;
    rewrite_w0[13:12] = answer;
  end

  // Output stage
  // The handshake result goes into word 0 and word 2 as they leave. A frame
  // whose request got no acknowledge by then was cut by a reset of the
  // lclk_d4 side and is answered NOT_READY.
  logic last_w0;
  logic last_w2;

  assign last_w0 = mark_w0[RING_DELAY-2] & line_valid[RING_DELAY-2];
  assign last_w2 = mark_w2[RING_DELAY-2] & line_valid[RING_DELAY-2];

  always_ff @(posedge ring_clk) begin
    line_data[0] <= entry_data;
    line_data[1] <= line_data[0];
    line_data[2] <= mine ? rewrite_w0 : line_data[1];
    for (int s = 3; s < RING_DELAY; s++) begin
      line_data[s] <= line_data[s-1];
    end
    if (last_w0) begin
      line_data[RING_DELAY-1][13:12] <= done_q ? ST_OK : ST_NOT_READY;
    end
    if (last_w2 && done_q) begin
      line_data[RING_DELAY-1] <= ack_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    line_valid[0] <= ring_in_valid;
    mark_w0[0]    <= 1'b0;
    mark_w2[0]    <= launch & ~frame_write;
    for (int s = 1; s < RING_DELAY; s++) begin
      if (s >= FREE_STAGES && !ring_sync_n) begin
        line_valid[s] <= 1'b0;
        mark_w0[s]    <= 1'b0;
        mark_w2[s]    <= 1'b0;
      end else begin
        line_valid[s] <= line_valid[s-1];
        mark_w0[s]    <= mark_w0[s-1];
        mark_w2[s]    <= mark_w2[s-1];
      end
    end
    mark_w0[2] <= launch;
  end

  assign ring_out_valid = line_valid[RING_DELAY-1];
  assign ring_out_data  = line_data[RING_DELAY-1];

  // Ring side of the handshake
  // The request fields hold still while req_q is high. The frame stays
  // pending until its word 2 leaves, so a second request is answered BUSY
  // until then.
  logic frame_end;

  assign frame_end = line_valid[RING_DELAY-2] & (mark_w2[RING_DELAY-2] | (mark_w0[RING_DELAY-2] & req_write));

  always_ff @(posedge ring_clk) begin
    if (launch) begin
      req_write <= frame_write;
      req_addr  <= frame_addr[10:0];
      req_wdata <= ring_in_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_sync_n) begin
      req_q  <= 1'b0;
      pend_q <= 1'b0;
      done_q <= 1'b0;
    end else if (launch) begin
      req_q  <= 1'b1;
      pend_q <= 1'b1;
      done_q <= 1'b0;
    end else begin
      if (req_q && ack_s) begin
        req_q  <= 1'b0;
        done_q <= 1'b1;
      end else if (last_w0 && !done_q) begin
        req_q <= 1'b0;
      end
      if (frame_end) begin
        pend_q <= 1'b0;
      end
    end
  end

  // Synchronizers
  lrx_sync2 #(.WIDTH(2)) u_ring_sync (
    .clk   (ring_clk),
    .rst_n (ring_sync_n),
    .d     ({ack_q, ready_q}),
    .q     ({ack_s, ready_s})
  );

  logic req_s;

  lrx_sync2 #(.WIDTH(1)) u_d4_sync (
    .clk   (lclk_d4),
    .rst_n (side_rst_n),
    .d     (req_q),
    .q     (req_s)
  );

  // lclk_d4 side of the handshake
  // req_last starts high, so a request that was already up when this side
  // left reset is ignored until it has fallen and risen again.
  logic req_last;
  logic req_rise;
  logic wait_q;

  assign req_rise = req_s & ~req_last;

  always_ff @(posedge lclk_d4) begin
    if (!side_rst_n) begin
      req_last  <= 1'b1;
      ready_q   <= 1'b0;
      cmd_valid <= 1'b0;
      wait_q    <= 1'b0;
      ack_q     <= 1'b0;
    end else begin
      req_last  <= req_s;
      ready_q   <= 1'b1;
      cmd_valid <= req_rise & ~ack_q;
      wait_q    <= cmd_valid;
      if (wait_q) begin
        ack_q <= 1'b1;
      end else if (!req_s) begin
        ack_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge lclk_d4) begin
    if (req_rise) begin
      cmd_write <= req_write;
      cmd_addr  <= req_addr;
      cmd_wdata <= req_wdata;
    end
    if (wait_q) begin
      ack_data <= cmd_addr[10] ? ID_VALUE : cmd_rdata;
    end
  end

endmodule
