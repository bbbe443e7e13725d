// Receive buffer

module top_rxbuf
  import lrx_pkg::*;
(
  input  logic                 lclk_d2,
  input  logic                 lclk_d4,
  input  logic                 rst_d2_n,
  input  logic                 rst_d4_n,
  input  logic                 scan_en,

  input  logic                 lnk_valid,
  input  logic [2*DATA_BITS-1:0] lnk_data,

  input  logic                 clear,
  output logic [15:0]          dropped,
  output logic                 overflow,

  output logic                 beat_valid,
  output logic [4*DATA_BITS-1:0] beat_data,
  input  logic                 port_take
);

  localparam int ROW_BITS  = 2 * DATA_BITS;
  localparam int RAMS      = ROW_BITS / 64;
  localparam int BEATS     = RXBUF_ROWS / 2;
  localparam int BEAT_BITS = $clog2(BEATS);

  // Write side, lclk_d2
  // Pointers count beats with one wrap bit. wr_beat moves only when the
  // second row of an admitted beat is written, so the read side never sees a
  // cut beat.
  //
  // rd_beat moves on lclk_d4 edges, which are also lclk_d2 edges, and a
  // first row written on one sees rd_beat from before it. With the buffer
  // full and its oldest beat waiting at the port, the first row is therefore
  // written into the oldest beat's row 0, which is already held in hold_row
  // and never read again. The beat is kept if the oldest beat left on that
  // edge, which the second row sees, and dropped otherwise.
  logic [BEAT_BITS:0] wr_beat;
  logic               wr_second;
  logic               wr_keep;
  logic               wr_try;
  logic [BEAT_BITS:0] rd_beat;
  logic [BEAT_BITS:0] fill;
  logic               room;
  logic               first_row;
  logic               second_row;
  logic               try_row;
  logic               second_keep;
  logic               drop;
  logic               wr_en;
  logic [5:0]         wr_addr;

  assign fill        = wr_beat - rd_beat;
  assign room        = ~fill[BEAT_BITS];
  assign first_row   = lnk_valid & ~wr_second;
  assign second_row  = lnk_valid & wr_second;
  assign try_row     = first_row & ~room & beat_valid;
  assign second_keep = wr_keep | (wr_try & room);
  assign drop        = (first_row & ~room & ~beat_valid) | (second_row & wr_try & ~room);
  assign wr_en       = wr_second ? second_row & second_keep : first_row & (room | try_row);
  assign wr_addr     = {wr_beat[BEAT_BITS-1:0], wr_second};

  always_ff @(posedge lclk_d2) begin
    if (!rst_d2_n) begin
      wr_beat   <= '0;
      wr_second <= 1'b0;
      wr_keep   <= 1'b0;
      wr_try    <= 1'b0;
    end else begin
      wr_second <= first_row;
      if (first_row) begin
        wr_keep <= room;
        wr_try  <= try_row;
      end
      if (second_row && second_keep) begin
        wr_beat <= wr_beat + 1'b1;
      end
    end
  end

  // Count dropped beats
  // clear is an lclk_d4 pulse and is seen on two lclk_d2 edges. It wins over
  // a drop on either of them.
  always_ff @(posedge lclk_d2) begin
    if (!rst_d2_n || clear) begin
      dropped  <= '0;
      overflow <= 1'b0;
    end else if (drop) begin
      if (dropped != 16'hFFFF) begin
        dropped <= dropped + 16'd1;
      end
      overflow <= 1'b1;
    end
  end

  // Half-cycle phase
  // first_half is high from an lclk_d4 edge to the next lclk_d2 edge. It is
  // made from an lclk_d4 toggle and its copy in lclk_d2, never from a clock.
  logic phase_d4;
  logic phase_d2;
  logic first_half;

  always_ff @(posedge lclk_d4) begin
    if (!rst_d4_n) begin
      phase_d4 <= 1'b0;
    end else begin
      phase_d4 <= ~phase_d4;
    end
  end

  always_ff @(posedge lclk_d2) begin
    phase_d2 <= phase_d4;
  end

  assign first_half = phase_d4 ^ phase_d2;

  // Read control, lclk_d4
  // Row 0 of a beat is read on an lclk_d4 edge, row 1 on the lclk_d2 edge
  // after it, and the port register loads on the next lclk_d4 edge. Row 0 may
  // be read while row 1 is still being written; the load waits until wr_beat
  // has passed the beat, and a cut beat is dropped then. The SRAM addresses
  // depend on registered lclk_d4 state only, never on sw_ready.
  //
  // The divider hold at the start of a reset can remove the lclk_d2 edge
  // between two lclk_d4 edges. first_half is then still high at the second
  // lclk_d4 edge, which has read row 1 instead of the next row 0, so that
  // edge loads nothing and row 1 is read again on the next lclk_d2 edge.
  logic                rd_live;
  logic                rd_fresh;
  logic                complete;
  logic                refuse;
  logic [BEAT_BITS:0]  next_beat;
  logic                next_ready;
  logic                load;

  assign complete      = rd_beat != wr_beat;
  assign beat_valid = rd_live & complete & ~first_half;
  assign load       = beat_valid & port_take;
  assign refuse     = beat_valid & ~port_take;
  assign next_beat  = beat_valid ? rd_beat + 1'b1 : rd_beat;
  assign next_ready = (next_beat != wr_beat) | (wr_second & wr_keep);

  always_ff @(posedge lclk_d4) begin
    if (!rst_d4_n) begin
      rd_beat  <= '0;
      rd_live  <= 1'b0;
      rd_fresh <= 1'b0;
    end else begin
      if (load) begin
        rd_beat <= rd_beat + 1'b1;
      end
      if (first_half) begin
        rd_fresh <= 1'b0;
      end else if (refuse) begin
        rd_fresh <= 1'b0;
      end else begin
        rd_live  <= next_ready;
        rd_fresh <= 1'b1;
      end
    end
  end

  // SRAM read port
  // A refused beat keeps row 0 in the hold register and reads row 1 again.
  logic       rd_en;
  logic [5:0] rd_addr;

  assign rd_en   = first_half ? rd_live : next_ready;
  assign rd_addr = first_half ? {rd_beat[BEAT_BITS-1:0], 1'b1} : {next_beat[BEAT_BITS-1:0], 1'b0};

  // SRAMs, 64 bits each
  logic [ROW_BITS-1:0] rd_row;

  for (genvar m = 0; m < RAMS; m++) begin : g_ram
    lrx_ram_64x64 u_ram (
      .clk        (lclk_d2),
      .write      (wr_en),
      .write_addr (wr_addr),
      .write_data (lnk_data[64*m +: 64]),
      .read       (rd_en),
      .read_addr  (rd_addr),
      .read_data  (rd_row[64*m +: 64])
    );
  end

  // Hold row 0
  logic                hold_en;
  logic                hold_clk;
  logic [ROW_BITS-1:0] hold_row;

  assign hold_en = first_half & rd_live & rd_fresh;

  lrx_clkgate u_hold_gate (
    .clk     (lclk_d2),
    .en      (hold_en),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_row <= rd_row;
  end

  assign beat_data = {rd_row, hold_row};

endmodule
