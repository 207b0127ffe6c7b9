// Output stream interface with a four-word queue and pin registers.
// sym_ready goes straight into a flop, so a transfer is only known one cycle after
// it happens. Each word is therefore shown for one cycle and followed by a gap; a
// word that was not taken is shown again after the gap with the same data.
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
  logic        ready_seen;
  logic        held;
  logic        held_slot_end;
  logic        gone;
  logic        load;

  // queue
  always_ff @(posedge clk) begin
    if (word_valid) begin
      entry[write_slot] <= {word_slot_end, word_last, word_data};
    end
  end

  assign gone = held & ~sym_valid & ready_seen;
  assign load = ~sym_valid & (gone | ~held) & (count != 3'd0);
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

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_seen <= 1'b0;
      sym_valid <= 1'b0;
      held <= 1'b0;
      held_slot_end <= 1'b0;
      sym_last <= 1'b0;
      drained_event <= 1'b0;
    end else begin
      ready_seen <= sym_ready;
      drained_event <= gone & held_slot_end;
      if (sym_valid) begin
        sym_valid <= 1'b0;
      end else if (load) begin
        sym_valid <= 1'b1;
        held <= 1'b1;
        held_slot_end <= entry[read_slot][33];
        sym_last <= entry[read_slot][32];
      end else if (gone) begin
        held <= 1'b0;
        held_slot_end <= 1'b0;
      end else if (held) begin
        sym_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      sym_data <= entry[read_slot][31:0];
    end
  end

  assign busy = held | (count != 3'd0);

endmodule
