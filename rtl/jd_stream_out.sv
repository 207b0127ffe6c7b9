// Output stream interface with a four-word queue and the output register.
// The output register is a plain valid/ready source: it holds its word until sym_ready is
// high and reloads in that same cycle, so sym_ready drives the register's load enable and the
// queue's read side directly.
module jd_stream_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        word_last,
  input  logic        word_slot_end,
  output logic        word_pop,

  output logic        sym_valid,
  output logic        sym_last,
  output logic [31:0] sym_data,
  input  logic        sym_ready,

  output logic        busy,
  output logic        drained_event
);

  logic [33:0] entry [4];
  logic [1:0]  write_slot;
  logic [1:0]  read_slot;
  logic [2:0]  count;
  logic        slot_end;
  logic        moved;
  logic        free;
  logic        load;

  // queue
  always_ff @(posedge clk) begin
    if (word_valid) begin
      entry[write_slot] <= {word_slot_end, word_last, word_data};
    end
  end

  assign moved = sym_valid & sym_ready;
  assign free = ~sym_valid | sym_ready;
  assign load = free & (count != 3'd0);
  assign word_pop = load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      count <= 3'd0;
    end else begin
      if (word_valid) begin
        write_slot <= write_slot + 2'd1;
      end
      if (load) begin
        read_slot <= read_slot + 2'd1;
      end
      count <= count + {2'd0, word_valid} - {2'd0, load};
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_valid <= 1'b0;
      slot_end <= 1'b0;
      sym_last <= 1'b0;
      drained_event <= 1'b0;
    end else begin
      drained_event <= moved & slot_end;
      if (free) begin
        sym_valid <= count != 3'd0;
      end
      if (load) begin
        slot_end <= entry[read_slot][33];
        sym_last <= entry[read_slot][32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      sym_data <= entry[read_slot][31:0];
    end
  end

  assign busy = sym_valid | (count != 3'd0);

endmodule
