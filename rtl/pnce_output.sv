// Result stream master that drains the output buffer as a circular FIFO.
module pnce_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        push,              // the pass writes the next entry in this cycle
  input  logic        port_busy,         // the pass owns the buffer port in this cycle
  output logic        rd_en,
  output logic [7:0]  rd_addr,
  input  logic [47:0] rd_data,           // capture register, read of cycle t in cycle t + 2
  output logic        full,
  output logic [8:0]  room,              // entries free for the pass to write
  output logic [47:0] m_out_tdata,
  output logic        m_out_tvalid,
  output logic        m_out_tlast,
  input  logic        m_out_tready
);

  localparam logic [1:0] CREDITS = 2'd2;  // output register and skid register

  logic [8:0]  stored;                   // written and not yet read
  logic [1:0]  credits_used;             // reads in flight plus beats held
  logic        read_pending;
  logic        arrive_next;
  logic        arrive;
  logic        last_pending;
  logic        last_next;
  logic        arrive_last;
  logic        skid_valid;
  logic [47:0] skid_data;
  logic        skid_last;
  logic        load;
  logic        depart;

  // BUFFER OCCUPANCY
  // An entry is free once its read has been issued, because the macro samples the
  // read before the pass can write that address again.
  assign full = stored[8];
  assign room = 9'd256 - stored;
  assign read_pending = (stored != 9'd0) & (credits_used != CREDITS);
  assign rd_en = read_pending & ~port_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stored <= '0;
      rd_addr <= '0;
    end else begin
      stored <= stored + {8'd0, push} - {8'd0, rd_en};
      if (rd_en) begin
        rd_addr <= rd_addr + 8'd1;
      end
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_next <= 1'b0;
      arrive <= 1'b0;
      last_next <= 1'b0;
      arrive_last <= 1'b0;
    end else begin
      arrive_next <= rd_en;
      arrive <= arrive_next;
      last_next <= last_pending;
      arrive_last <= last_next;
    end
  end

  assign last_pending = rd_addr == 8'd255;

  // CREDITS
  assign depart = m_out_tvalid & m_out_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used <= '0;
    end else begin
      credits_used <= credits_used + {1'b0, rd_en} - {1'b0, depart};
    end
  end

  // OUTPUT AND SKID REGISTERS
  // m_out_tready goes straight to the load enable. A beat that arrives while the output
  // register is held waits in the skid register, which the credits keep from overflowing.
  assign load = ~m_out_tvalid | m_out_tready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_out_tvalid <= 1'b0;
      m_out_tdata <= '0;
      m_out_tlast <= 1'b0;
      skid_valid <= 1'b0;
      skid_data <= '0;
      skid_last <= 1'b0;
    end else begin
      if (load) begin
        if (skid_valid) begin
          m_out_tvalid <= 1'b1;
          m_out_tdata <= skid_data;
          m_out_tlast <= skid_last;
          skid_valid <= arrive;
          skid_data <= rd_data;
          skid_last <= arrive_last;
        end else begin
          m_out_tvalid <= arrive;
          m_out_tdata <= rd_data;
          m_out_tlast <= arrive_last;
        end
      end else if (arrive) begin
        skid_valid <= 1'b1;
        skid_data <= rd_data;
        skid_last <= arrive_last;
      end
    end
  end

  // CHECKS
  push_when_full: assert property (@(posedge clk) !(push && full));
  skid_overflow: assert property (@(posedge clk) !(arrive && skid_valid && m_out_tvalid && !m_out_tready));

endmodule
