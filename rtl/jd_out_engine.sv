// Moves a slot's solutions into the soft-symbol queue and the queue into the output port.
// After back substitution we read the solutions of half 1 from u_mf and of half 2 from
// u_corr in output order (user by user, symbols in order), quantize each to 8-bit
// parts and write two symbols per queue word. A second pointer reads the queue into
// the output interface against credits. A new slot starts only after the previous
// one has left the queue, so the word count of the running slot marks each half end.
module jd_out_engine (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        go,
  input  logic [4:0]  cfg_users,

  output logic        mf_en,
  output logic [8:0]  mf_addr,
  input  logic [31:0] mf_rdata,
  output logic        corr_en,
  output logic [8:0]  corr_addr,
  input  logic [31:0] corr_rdata,

  output logic        sym_en,
  output logic        sym_we,
  output logic [7:0]  sym_addr,
  output logic [31:0] sym_wdata,
  input  logic [31:0] sym_rdata,

  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        word_last,
  output logic        word_slot_end,
  input  logic        word_pop,
  input  logic        port_busy,

  output logic        mf_drained,
  output logic        corr_drained,
  output logic        drain
);

  // solution word of symbol n of user k sits at 16 n + k
  function automatic logic [8:0] solution_address(input logic [3:0] user, input logic [4:0] symbol);
    return {symbol, user};
  endfunction

  // Q10: sat8(rnd(w, 7)) on one word part
  function automatic logic [7:0] quantize_part(input logic [15:0] part);
    logic [16:0] rounded;
    rounded = {part[15], part} + 17'd64;
    if (!rounded[16] && (rounded[15:14] != 2'b00)) begin
      return 8'h7F;
    end else if (rounded[16] && (rounded[15:14] != 2'b11)) begin
      return 8'h80;
    end else begin
      return rounded[14:7];
    end
  endfunction

  // slot start
  logic       go_pending;
  logic [4:0] pending_users;
  logic [4:0] users;
  logic [8:0] half_words;
  logic       slot_active;
  logic       launch;

  // solution reads
  logic       fetching;
  logic       fetch_half;
  logic [4:0] fetch_user;
  logic [4:0] fetch_symbol;
  logic       fetch_last_user;
  logic       fetch_last_symbol;
  logic [8:0] reserved;
  logic       read_valid;
  logic       read_half;
  logic       read_second;
  logic [8:0] read_address;
  logic [2:0] tag_valid;
  logic [2:0] tag_half;
  logic [2:0] tag_second;
  logic [15:0] first_symbol;
  logic [15:0] quantized;
  logic [31:0] solution;

  // queue
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic [8:0] queue_count;
  logic       write_now;
  logic       queue_read;
  logic [7:0] queue_address;
  logic [31:0] queue_wdata;
  logic       queue_read_last;
  logic       queue_read_slot_end;
  logic [2:0] credits;
  logic       out_half;
  logic [8:0] out_index;
  logic       out_last;
  logic       out_active;
  logic [2:0] return_valid;
  logic [2:0] return_last;
  logic [2:0] return_slot_end;

  // slot start
  // A go that arrives while the previous slot still drains waits here with its K.
  assign launch = go_pending & ~slot_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      go_pending <= 1'b0;
      pending_users <= 5'd16;
      users <= 5'd16;
      half_words <= 9'd176;
    end else begin
      if (go) begin
        go_pending <= 1'b1;
        pending_users <= cfg_users;
      end else if (launch) begin
        go_pending <= 1'b0;
      end
      if (launch) begin
        users <= pending_users;
        half_words <= {1'b0, pending_users, 3'b000} + {3'b000, pending_users, 1'b0} + {4'd0, pending_users};
      end
    end
  end

  // solution read order
  assign fetch_last_user = fetch_user == users - 5'd1;
  assign fetch_last_symbol = fetch_symbol == 5'd21;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetching <= 1'b0;
      fetch_half <= 1'b0;
      fetch_user <= 5'd0;
      fetch_symbol <= 5'd0;
      read_valid <= 1'b0;
      read_half <= 1'b0;
      read_second <= 1'b0;
    end else begin
      read_valid <= 1'b0;
      if (launch) begin
        fetching <= 1'b1;
        fetch_half <= 1'b0;
        fetch_user <= 5'd0;
        fetch_symbol <= 5'd0;
      end else if (fetching & (fetch_symbol[0] | (reserved < 9'd256))) begin
        read_valid <= 1'b1;
        read_half <= fetch_half;
        read_second <= fetch_symbol[0];
        if (~fetch_last_symbol) begin
          fetch_symbol <= fetch_symbol + 5'd1;
        end else if (~fetch_last_user) begin
          fetch_symbol <= 5'd0;
          fetch_user <= fetch_user + 5'd1;
        end else if (~fetch_half) begin
          fetch_symbol <= 5'd0;
          fetch_user <= 5'd0;
          fetch_half <= 1'b1;
        end else begin
          fetching <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_address <= solution_address(fetch_user[3:0], fetch_symbol);
  end

  // bundles are zero while idle
  assign mf_en = read_valid & ~read_half;
  assign corr_en = read_valid & read_half;
  assign mf_addr = mf_en ? read_address : 9'd0;
  assign corr_addr = corr_en ? read_address : 9'd0;

  // read data returns three cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= 3'd0;
      tag_half <= 3'd0;
      tag_second <= 3'd0;
    end else begin
      tag_valid <= {tag_valid[1:0], read_valid};
      tag_half <= {tag_half[1:0], read_half};
      tag_second <= {tag_second[1:0], read_second};
    end
  end

  // quantize and pack
  assign solution = tag_half[2] ? corr_rdata : mf_rdata;
  assign quantized = {quantize_part(solution[31:16]), quantize_part(solution[15:0])};
  assign write_now = tag_valid[2] & tag_second[2];

  always_ff @(posedge clk) begin
    if (tag_valid[2] & ~tag_second[2]) begin
      first_symbol <= quantized;
    end
  end

  // queue port
  // Writes come from a fixed-latency pipeline and always win the port, and a
  // queue read goes out only in a cycle without a write.
  assign queue_read = ~write_now & (queue_count != 9'd0) & (credits != 3'd0) & out_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_en <= 1'b0;
      sym_we <= 1'b0;
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
      queue_count <= 9'd0;
      reserved <= 9'd0;
      credits <= 3'd4;
    end else begin
      sym_en <= write_now | queue_read;
      sym_we <= write_now;
      if (write_now) begin
        write_pointer <= write_pointer + 8'd1;
      end
      if (queue_read) begin
        read_pointer <= read_pointer + 8'd1;
      end
      queue_count <= queue_count + {8'd0, write_now} - {8'd0, queue_read};
      reserved <= reserved + {8'd0, read_valid & ~read_second} - {8'd0, queue_read};
      credits <= credits - {2'd0, queue_read} + {2'd0, word_pop};
    end
  end

  always_ff @(posedge clk) begin
    queue_address <= write_now ? write_pointer : read_pointer;
    queue_wdata <= {quantized, first_symbol};
  end

  assign sym_addr = sym_en ? queue_address : 8'd0;
  assign sym_wdata = sym_we ? queue_wdata : 32'd0;

  // output order marks
  assign out_last = out_index == half_words - 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_active <= 1'b0;
      out_half <= 1'b0;
      out_index <= 9'd0;
      slot_active <= 1'b0;
    end else begin
      if (launch) begin
        out_active <= 1'b1;
        out_half <= 1'b0;
        out_index <= 9'd0;
        slot_active <= 1'b1;
      end else if (queue_read) begin
        if (~out_last) begin
          out_index <= out_index + 9'd1;
        end else if (~out_half) begin
          out_index <= 9'd0;
          out_half <= 1'b1;
        end else begin
          out_active <= 1'b0;
        end
      end
      if (slot_active & ~out_active & ~sym_en & (return_valid == 3'd0) & ~port_busy) begin
        slot_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_read_last <= 1'b0;
      queue_read_slot_end <= 1'b0;
      return_valid <= 3'd0;
      return_last <= 3'd0;
      return_slot_end <= 3'd0;
    end else begin
      queue_read_last <= queue_read & out_last;
      queue_read_slot_end <= queue_read & out_last & out_half;
      return_valid <= {return_valid[1:0], sym_en & ~sym_we};
      return_last <= {return_last[1:0], queue_read_last};
      return_slot_end <= {return_slot_end[1:0], queue_read_slot_end};
    end
  end

  assign word_valid = return_valid[2];
  assign word_data = sym_rdata;
  assign word_last = return_last[2];
  assign word_slot_end = return_slot_end[2];

  // drain status
  assign mf_drained = ~go_pending & ~(fetching & ~fetch_half) & ~(read_valid & ~read_half) & ((tag_valid & ~tag_half) == 3'd0);
  assign corr_drained = ~go_pending & ~fetching & ~read_valid & (tag_valid == 3'd0);
  assign drain = slot_active | go_pending;

endmodule
