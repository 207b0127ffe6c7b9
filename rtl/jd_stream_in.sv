// Input stream interface with pin registers, a two-beat queue and first-beat framing.
// Every pin goes straight into a flop and the ready pin comes from a flop. Because
// the ready flop only learns of a stall one cycle late, the queue has room for the
// beat already in the pin register and the one arriving. START loads the number of
// beats the slot will take, and ready never lets in more than that, so the next
// slot's beats wait for their own START. While a slot waits for its first beat,
// beats without the first flag are dropped at the queue head.
module jd_stream_in #(
  parameter int WIDTH = 64,
  parameter int COUNT_WIDTH = 11
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic             in_first,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  input  logic             open,
  input  logic             arm,
  input  logic [COUNT_WIDTH-1:0] total,

  output logic             beat_valid,
  output logic [WIDTH-1:0] beat_data,
  input  logic             beat_take,

  output logic             discard_event,
  output logic             framing_event
);

  logic             pin_valid;
  logic             pin_first;
  logic [WIDTH-1:0] pin_data;
  logic             ready_seen;

  logic [WIDTH:0]   entry [2];
  logic             write_slot;
  logic             read_slot;
  logic [1:0]       count;
  logic [1:0]       count_next;

  logic             head_valid;
  logic             head_first;
  logic             synced;
  logic             push;
  logic             pop;
  logic             drop;
  logic             take;
  logic [COUNT_WIDTH-1:0] remaining;
  logic [COUNT_WIDTH-1:0] remaining_next;
  logic [1:0]       limit;

  // pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      pin_valid <= in_valid;
      ready_seen <= in_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_first <= in_first;
    pin_data <= in_data;
  end

  // queue head
  assign head_valid = count != 2'd0;
  assign head_first = entry[read_slot][WIDTH];
  assign beat_data = entry[read_slot][WIDTH-1:0];
  assign beat_valid = head_valid & (synced | head_first);

  assign push = pin_valid & ready_seen;
  assign take = beat_take & beat_valid;
  assign drop = head_valid & ~synced & ~head_first;
  assign pop = take | drop;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_slot] <= {pin_first, pin_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      count <= 2'd0;
    end else begin
      if (push) begin
        write_slot <= ~write_slot;
      end
      if (pop) begin
        read_slot <= ~read_slot;
      end
      count <= count_next;
    end
  end

  // beats the slot still takes
  assign remaining_next = remaining - {{(COUNT_WIDTH-1){1'b0}}, take};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= '0;
    end else if (arm) begin
      remaining <= total;
    end else begin
      remaining <= remaining_next;
    end
  end

  // ready pin
  // The beat in the pin register and one more beat under the current ready may
  // still arrive, so ready rises only when both fit in the queue and the slot
  // still takes them all.
  assign limit = (remaining_next > 2) ? 2'd2 : remaining_next[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= open & ({1'b0, count_next} + {2'd0, in_ready} + 3'd1 <= {1'b0, limit});
    end
  end

  // framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
    end else if (arm) begin
      synced <= 1'b0;
    end else if (take & head_first) begin
      synced <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_event <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      discard_event <= drop;
      framing_event <= take & head_first & synced;
    end
  end

endmodule
