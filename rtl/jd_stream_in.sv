// Input stream interface with pin registers, a two-beat queue and first-beat framing.
// START loads the number of beats the slot takes, and the registered ready pin never lets in more.
// A count of the slots started whose first beat has not arrived is kept through a core reset, so
// that whole streams of slots abandoned by the reset can be told from the next slot's and dropped.
// A first flag in the middle of a stream ends the running slot's stream with zero beats and is held
// for the next slot.
module jd_stream_in #(
  parameter int WIDTH = 64,
  parameter int COUNT_WIDTH = 11
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             rst_record_n,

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

  logic [WIDTH+1:0] entry [2];
  logic             write_slot;
  logic             read_slot;
  logic [1:0]       count;
  logic [1:0]       count_next;

  logic signed [3:0] owed;
  logic signed [3:0] owed_armed;
  logic             begun;
  logic             begun_armed;
  logic             hold;
  logic             lost;
  logic             overflow;

  logic             push;
  logic             push_first;
  logic             push_abandon;
  logic             push_next;

  logic             head_valid;
  logic             head_first;
  logic             head_abandon;
  logic             synced;
  logic             filling;
  logic             cut;
  logic             pop;
  logic             drop;
  logic             take;
  logic [COUNT_WIDTH-1:0] remaining;
  logic [COUNT_WIDTH-1:0] remaining_next;
  logic [1:0]       limit;

  // pin registers
  // Valid and the ready copy have no reset, so a flagged beat taken just before a core reset still
  // reaches the stream record at the next clock edge. The queue is held in reset until two edges
  // after the release, so that beat is never queued.
  always_ff @(posedge clk) begin
    pin_valid <= in_valid;
    ready_seen <= in_ready;
    pin_first <= in_first;
    pin_data <= in_data;
  end

  assign push = pin_valid & ready_seen;
  assign push_first = push & pin_first;

  // stream record
  // owed counts slots started whose first beat has not arrived, and reads -1 once the next slot's
  // first beat has arrived ahead of its START. begun tells that the running slot's stream has begun.
  // Both outlive a core reset, which loses a held beat but not the fact that it came.
  assign lost = arm & ~hold & (owed == -4'sd1);
  assign overflow = arm & ~hold & (owed == 4'sd4);

  always_comb begin
    owed_armed = owed;
    begun_armed = begun;
    if (arm) begin
      begun_armed = hold | lost;
      if (hold | lost) begin
        owed_armed = 4'sd0;
      end else if (!overflow) begin
        owed_armed = owed + 4'sd1;
      end
    end
  end

  assign push_abandon = push_first & ~begun_armed & (owed_armed >= 4'sd2);
  assign push_next = push_first & begun_armed;

  always_ff @(posedge clk or negedge rst_record_n) begin
    if (!rst_record_n) begin
      begun <= 1'b0;
    end else begin
      begun <= begun_armed | (push_first & ~push_abandon);
    end
  end

  always_ff @(posedge clk or negedge rst_record_n) begin
    if (!rst_record_n) begin
      owed <= 4'sd0;
    end else if (push_first) begin
      if (!begun_armed && owed_armed < 4'sd2) begin
        owed <= 4'sd0;
      end else if (owed_armed != -4'sd1) begin
        owed <= owed_armed - 4'sd1;
      end else begin
        owed <= owed_armed;
      end
    end else begin
      owed <= owed_armed;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= (hold & ~arm) | push_next;
    end
  end

  // queue
  assign head_valid = count != 2'd0;
  assign head_abandon = entry[read_slot][WIDTH+1];
  assign head_first = entry[read_slot][WIDTH];

  // A flagged beat reaching the head of a running stream cuts it short.
  assign cut = head_valid & head_first & ~head_abandon & synced & ~filling;
  assign beat_valid = filling | (head_valid & ~head_abandon & (head_first ? ~synced : synced));
  assign beat_data = filling ? '0 : entry[read_slot][WIDTH-1:0];

  assign take = beat_take & beat_valid;
  assign drop = head_valid & ~filling & (head_abandon | (~synced & ~head_first));
  assign pop = (take & ~filling) | drop;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_slot] <= {push_abandon, pin_first, pin_data};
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
  // The beat in the pin register and one more beat under the current ready may still arrive, so
  // ready rises only when both fit in the queue and the slot still takes them all. It stays low
  // while a next slot's first beat is held and while the slot is filled with zero beats.
  assign limit = (remaining_next > 2) ? 2'd2 : remaining_next[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= open & ~((hold & ~arm) | push_next) & ~((filling & ~arm) | lost | cut)
                  & ({1'b0, count_next} + {2'd0, in_ready} + 3'd1 <= {1'b0, limit});
    end
  end

  // framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced <= 1'b0;
      filling <= 1'b0;
    end else if (arm) begin
      synced <= lost;
      filling <= lost;
    end else begin
      if (take & head_first & ~filling) begin
        synced <= 1'b1;
      end
      if (cut) begin
        filling <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_event <= 1'b0;
      framing_event <= 1'b0;
    end else begin
      discard_event <= drop;
      framing_event <= cut | lost | overflow;
    end
  end

endmodule
