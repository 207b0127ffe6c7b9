// Input stream interface with pin registers, a two-beat queue and first-beat framing.
// START loads the number of beats the slot takes, and the registered ready pin never lets in more.
// A record of the slots started whose first beat has not arrived is kept through either reset alone,
// so that whole streams of slots abandoned by a core reset can be told from the next slot's and dropped.
// A first flag in the middle of a stream ends the running slot's stream with zero beats and is kept
// for the next slot, unless it turns out to have split a whole stream.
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
  logic [1:0]       held;
  logic             lost;
  logic             overflow;
  logic             overrun;
  logic             stuck;

  logic [COUNT_WIDTH-1:0] slot_length;
  logic [COUNT_WIDTH-1:0] slot_length_armed;
  logic [COUNT_WIDTH-1:0] piece_length;
  logic [COUNT_WIDTH-1:0] piece_length_armed;
  logic             piece_known;
  logic             piece_known_armed;
  logic [COUNT_WIDTH-1:0] position;
  logic [COUNT_WIDTH-1:0] position_next;
  logic [COUNT_WIDTH-1:0] gap;
  logic             check;
  logic             watch;
  logic             watch_arm;
  logic             split_seen;
  logic             split_due;

  logic             push;
  logic             push_first;
  logic             push_merge;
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
  // owed counts the slots started whose first beat has not arrived, less the first beats that came
  // ahead of their START (down to -2). It outlives a core reset, which loses kept beats but not the
  // fact that they came. A START beyond three abandoned slots leaves the count unknown, so from then
  // on every slot gets zero streams until both resets empty the record.
  assign overflow = arm & ~overrun & (owed == 4'sd4);
  assign stuck = overrun | overflow;
  assign owed_armed = (arm & ~stuck) ? owed + 4'sd1 : owed;
  assign lost = arm & (stuck | ((owed_armed <= 4'sd0) & (held == 2'd0)));

  // A flag that cut the running stream may have been a spurious one inside a whole stream. The
  // stream it began is then checked: a next flag exactly as many beats in as the cut slot was short
  // marks the two pieces as one whole stream, so that flag starts the following slot's own stream,
  // which is dropped like an abandoned slot's. A piece that reaches the whole length of the slot it
  // belongs to at that same beat is taken as that slot's stream, also when a core reset lost its start.
  assign slot_length_armed = (arm & ~stuck) ? total : slot_length;
  assign piece_length_armed = (arm & ~stuck & (owed_armed == 4'sd0)) ? total : piece_length;
  assign piece_known_armed = (arm & ~stuck & (owed_armed == 4'sd0)) | piece_known;
  assign position_next = (position == '1) ? position : position + 1'b1;

  assign push_merge = push_first & ~stuck & check & (position == gap);
  assign push_abandon = push_first & ~stuck & ~push_merge & (owed_armed >= 4'sd2);
  assign push_next = push_first & ~stuck & ~push_merge & (owed_armed <= 4'sd0);

  always_ff @(posedge clk or negedge rst_record_n) begin
    if (!rst_record_n) begin
      owed <= 4'sd0;
      overrun <= 1'b0;
    end else begin
      overrun <= stuck;
      if (push_first & ~stuck & ~push_merge) begin
        owed <= owed_armed - 4'sd1;
      end else begin
        owed <= owed_armed;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_record_n) begin
    if (!rst_record_n) begin
      slot_length <= '0;
      piece_length <= '0;
      piece_known <= 1'b0;
      position <= '0;
      gap <= '0;
      check <= 1'b0;
    end else begin
      slot_length <= slot_length_armed;
      piece_length <= piece_length_armed;
      piece_known <= piece_known_armed;
      if (push_first) begin
        position <= {{(COUNT_WIDTH-1){1'b0}}, 1'b1};
        check <= push_next & (owed_armed == 4'sd0);
        gap <= piece_length_armed - position;
        piece_length <= slot_length_armed;
        piece_known <= ~stuck & ~push_merge & (owed_armed == 4'sd1);
      end else if (push) begin
        position <= position_next;
        if (piece_known_armed && (position_next == piece_length_armed) && (position_next == gap)) begin
          check <= 1'b0;
        end
      end
    end
  end

  // A slot that started from the kept flag and took all its beats while the check is open has not
  // met the next flag, because ready admits no beat beyond its count. The beat that the source presents
  // next settles it, whatever ready is: without a flag the piece went on, so the stream was split and
  // the slot gets a framing error. The rest is dropped at the next START as above.
  assign watch_arm = push & ~push_first & check & piece_known_armed & synced & ~filling
                     & (position_next == piece_length_armed) & (position_next != gap);
  assign split_seen = watch & pin_valid & ~pin_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      watch <= 1'b0;
      split_due <= 1'b0;
    end else begin
      watch <= watch_arm | (watch & ~pin_valid);
      split_due <= split_seen | (split_due & (cut | lost));
    end
  end

  // first beats kept for slots not yet started
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 2'd0;
    end else begin
      held <= held - {1'b0, arm & (held != 2'd0)} + {1'b0, push_next};
    end
  end

  // queue
  assign head_valid = count != 2'd0;
  assign head_abandon = entry[read_slot][WIDTH+1];
  assign head_first = entry[read_slot][WIDTH];

  // A flagged beat reaching the head of a running stream cuts it short, also one that starts a
  // stream to be dropped.
  assign cut = head_valid & head_first & synced & ~filling;
  assign beat_valid = filling | (head_valid & ~head_abandon & (head_first ? ~synced : synced));
  assign beat_data = filling ? '0 : entry[read_slot][WIDTH-1:0];

  assign take = beat_take & beat_valid;
  assign drop = head_valid & ~filling & ~synced & (head_abandon | ~head_first);
  assign pop = (take & ~filling) | drop;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_slot] <= {push_abandon | push_merge, pin_first, pin_data};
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
  // while a next slot's first beat is kept and while the slot is filled with zero beats.
  assign limit = (remaining_next > 2) ? 2'd2 : remaining_next[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= open & ~((held > {1'b0, arm}) | push_next) & ~((filling & ~arm) | lost | cut)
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
      framing_event <= cut | lost | split_due;
    end
  end

endmodule
