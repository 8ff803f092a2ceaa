// Link state, credit window and abort handshake of one link.
module vtx_sched_link (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [15:0] timeout_units,
  input  logic        part_lane,
  input  logic        part_restart,
  input  logic        sent,
  input  logic        abort_ack,
  input  logic        credit_edge,
  input  logic        credit_level,
  input  logic        take_credit,
  input  logic        take_down,
  input  logic        take_ack,
  input  logic        take_issue,
  input  logic [3:0]  issue_bank,
  input  logic        issue_last,
  input  logic        desc_valid_next,
  output logic        credit_request,
  output logic        down_request,
  output logic        down_reset,      // the pending down is a lane reset
  output logic        ack_request,
  output logic        new_line_ok,
  output logic        continue_ok,
  output logic        blocked,         // lane reset seen but not yet taken
  output logic        up,
  output logic        quiet,
  output logic        busy,
  output logic        abort_wait,
  output logic [3:0]  current_bank,
  output logic        list_empty,
  output logic [3:0]  head_bank,
  output logic        head_last,
  output logic [2:0]  credits,
  output logic [2:0]  list_count,
  output logic [19:0] list_flat,       // entry i in bits 5i+4..5i, last in the top bit
  output logic        abort_req
);

  // STATE
  logic       down;
  logic       in_reset;
  logic [2:0] pending;
  logic [4:0] list [4];
  logic       progress;
  logic       ack_seen;
  logic       reset_req;
  logic       restart_seen;
  logic       expired;
  logic [9:0] prescale;
  logic [15:0] units;

  logic [15:0] limit;
  logic        at_limit;
  logic        running;
  logic        timer_clear;
  logic        quiet_done;
  logic        reset_end;
  logic        busy_next;
  logic        abort_wait_next;
  logic        ack_seen_next;

  assign limit = (timeout_units == 16'd0) ? 16'd1 : timeout_units;
  assign at_limit = (units >= limit);

  assign list_empty = (list_count == 3'd0);
  assign head_bank = list[0][3:0];
  assign head_last = list[0][4];
  assign list_flat = {list[3], list[2], list[1], list[0]};

  assign credit_request = up & (pending != 3'd0);
  assign down_request = reset_req | (up & expired);
  assign down_reset = reset_req;
  assign ack_request = ack_seen;
  assign blocked = reset_req | part_lane;
  assign new_line_ok = up & !blocked & !busy & !progress & (credits != 3'd0);
  assign continue_ok = up & !blocked & !busy & progress & (credits != 3'd0);

  // TIMER
  // One counter serves the credit timeout while up and the quiet time while quiet.
  assign running = (up & !list_empty) | (quiet & !credit_level);
  assign quiet_done = quiet & !credit_level & at_limit;
  assign timer_clear = !running | take_credit | take_down | quiet_done;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      prescale <= 10'd0;
      units <= 16'd0;
    end else if (timer_clear) begin
      prescale <= 10'd0;
      units <= 16'd0;
    end else begin
      prescale <= prescale + 10'd1;
      if (prescale == 10'd1023 && units != 16'hffff) begin
        units <= units + 16'd1;
      end
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      expired <= 1'b0;
    end else begin
      expired <= up & !list_empty & !take_credit & !take_down & (expired | at_limit);
    end
  end

  // LINK STATE
  assign reset_end = in_reset & !part_lane & !reset_req;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= 1'b1;
      up <= 1'b0;
      down <= 1'b0;
      in_reset <= 1'b0;
    end else if (take_down) begin
      quiet <= 1'b0;
      up <= 1'b0;
      down <= !reset_req;
      in_reset <= reset_req;
    end else if (reset_end) begin
      quiet <= restart_seen;
      down <= !restart_seen;
      in_reset <= 1'b0;
    end else if (quiet_done) begin
      quiet <= 1'b0;
      up <= 1'b1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      reset_req <= 1'b0;
      restart_seen <= 1'b0;
    end else begin
      if (reset_req) begin
        reset_req <= !take_down;
      end else begin
        reset_req <= part_lane & !in_reset;
      end
      if (reset_end) begin
        restart_seen <= 1'b0;
      end else if (part_lane & part_restart) begin
        restart_seen <= 1'b1;
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 3'd0;
    end else if (!up | take_down) begin
      pending <= 3'd0;
    end else if (credit_edge & !take_credit) begin
      if (pending != 3'd7) begin
        pending <= pending + 3'd1;
      end
    end else if (!credit_edge & take_credit) begin
      pending <= pending - 3'd1;
    end
  end

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      credits <= 3'd0;
      list_count <= 3'd0;
      for (int i = 0; i < 4; i++) begin
        list[i] <= 5'd0;
      end
    end else if (take_down | quiet_done) begin
      credits <= take_down ? 3'd0 : 3'd4;
      list_count <= 3'd0;
    end else if (take_credit) begin
      if (!list_empty) begin
        credits <= credits + 3'd1;
        list_count <= list_count - 3'd1;
        list[0] <= list[1];
        list[1] <= list[2];
        list[2] <= list[3];
      end
    end else if (take_issue) begin
      credits <= credits - 3'd1;
      list_count <= list_count + 3'd1;
      list[list_count[1:0]] <= {issue_last, issue_bank};
    end
  end

  // LANE
  always_comb begin
    busy_next = busy;
    if (sent) begin
      busy_next = 1'b0;
    end
    if (take_issue) begin
      busy_next = 1'b1;
    end
    if (take_ack | (take_down & reset_req)) begin
      busy_next = 1'b0;
    end
  end

  always_comb begin
    abort_wait_next = abort_wait;
    if (take_down) begin
      abort_wait_next = !reset_req & busy;
    end
    if (take_ack) begin
      abort_wait_next = 1'b0;
    end
  end

  // a repeated abort_ack after the first is ignored
  assign ack_seen_next = abort_wait & (ack_seen | abort_ack) & !take_ack & !take_down;

  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      progress <= 1'b0;
      current_bank <= 4'd0;
      abort_wait <= 1'b0;
      ack_seen <= 1'b0;
      abort_req <= 1'b0;
    end else begin
      busy <= busy_next;
      abort_wait <= abort_wait_next;
      ack_seen <= ack_seen_next;
      // abort_req waits one cycle after a descriptor so the lane sees that first
      abort_req <= abort_wait_next & !ack_seen_next & !abort_ack & !desc_valid_next;
      if (take_issue) begin
        current_bank <= issue_bank;
        progress <= !issue_last;
      end else if (take_down) begin
        progress <= 1'b0;
      end
    end
  end

  // CHECKS
  always_ff @(posedge clk_core or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      assert (list_count <= 3'd4) else $error("link list holds more than four frames");
      assert (!up || (credits + list_count == 3'd4)) else $error("credits and list do not add up to four");
      assert (!(sent && !busy)) else $error("sent from an idle lane");
      assert (!(take_issue && (busy || credits == 3'd0 || !up))) else $error("issue to a link that cannot take it");
      assert (!(take_credit && !credit_request)) else $error("credit taken without a credit edge");
      assert (!(up && (quiet || down || in_reset))) else $error("link in two states");
    end
  end

endmodule
