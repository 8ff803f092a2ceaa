// Bank table and link scheduler.
module vtx_sched (
  input  logic             clk_core,
  input  logic             rst_dp_n,
  input  logic [15:0]      cfg_timeout,
  input  logic [7:0]       cfg_user,
  input  logic [3:0]       part_lane,
  input  logic [3:0]       part_restart,
  input  logic             wr_alloc,
  input  logic [2:0]       wr_alloc_bank,
  input  logic             wr_done,
  input  logic [2:0]       wr_done_bank,
  input  logic [8:0]       wr_done_count,
  input  logic [9:0]       wr_done_line,
  input  logic [31:0]      wr_done_container,
  input  logic [2:0]       wr_done_flags,
  input  logic             wr_drop,
  input  logic [2:0]       wr_drop_bank,
  input  logic             anc_req,
  input  logic [3:0]       sent,
  input  logic [3:0]       abort_ack,
  input  logic [3:0]       credit_edge,
  input  logic [3:0]       credit_level,
  output logic             free_valid,
  output logic [2:0]       free_bank,
  output logic [8:0]       bank_owner_valid,
  output logic [8:0][1:0]  bank_owner_lane,
  output logic [3:0]       desc_valid,
  output logic [3:0]       desc_bank,
  output logic [8:0]       desc_base,
  output logic [7:0]       desc_words,
  output logic [7:0]       desc_fill,
  output logic             desc_sof_init,
  output logic             desc_eof_term,
  output logic [191:0]     desc_header,
  output logic [3:0]       abort_req,
  output logic [3:0]       link_lr,
  output logic [3:0]       link_up,
  output logic             snap_take,
  output logic [3:0]       ev_reissue,
  output logic             ev_link_down,
  output logic             ev_credit_error,
  output logic             ev_anc_skipped
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] WRITING = 2'd1;
  localparam logic [1:0] READY = 2'd2;
  localparam logic [1:0] ISSUED = 2'd3;
  localparam int SNAP = 8;

  // BANK TABLE
  logic [8:0][1:0]  bank_state;
  logic [7:0][9:0]  line_table;
  logic [8:0][31:0] container_table;
  logic [7:0][2:0]  flags_table;
  logic [7:0][8:0]  count_table;
  logic [8:0][8:0]  older_upper;     // [i][j], i < j: bank i became ready before bank j

  logic [8:0]       ready;
  logic [8:0][8:0]  older;           // full relation derived from older_upper
  logic [8:0]       oldest;
  logic [3:0]       oldest_bank;
  logic             any_ready;

  // LINKS
  logic [3:0]       credit_request;
  logic [3:0]       down_request;
  logic [3:0]       down_reset;
  logic [3:0]       ack_request;
  logic [3:0]       new_line_ok;
  logic [3:0]       continue_ok;
  logic [3:0]       blocked;
  logic [3:0]       up;
  logic [3:0]       quiet;
  logic [3:0]       busy;
  logic [3:0]       abort_wait;
  logic [3:0][3:0]  current_bank;
  logic [3:0]       list_empty;
  logic [3:0][3:0]  head_bank;
  logic [3:0]       head_last;
  logic [3:0][2:0]  credits;
  logic [3:0][2:0]  list_count;
  logic [3:0][19:0] list_flat;

  // EVENTS
  logic [3:0]       take_credit;
  logic [3:0]       take_down;
  logic [3:0]       take_ack;
  logic [3:0]       take_issue;
  logic             any_credit;
  logic             any_down;
  logic             any_ack;
  logic             issue_enable;
  logic             any_continue;
  logic [1:0]       continue_link;
  logic             new_found;
  logic [1:0]       new_link;
  logic [1:0]       rr;
  logic             issue_go;
  logic             issue_new;
  logic [1:0]       issue_link;
  logic [3:0]       issue_bank;
  logic             issue_last;

  logic [8:0]       credit_free;
  logic [8:0]       reissue;
  logic [2:0]       reissue_count;
  logic             snap_release;

  // ISSUE STAGE
  logic             stage_valid;
  logic [1:0]       stage_link;
  logic [3:0]       stage_bank;
  logic [8:0]       stage_select;
  logic [8:0]       issue_select;
  logic             stage_frame;
  logic [3:0]       link_pass;
  logic [3:0]       desc_valid_next;

  // AGE ORDER
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      ready[i] = (bank_state[i] == READY);
      for (int j = 0; j < 9; j++) begin
        if (i < j) begin
          older[i][j] = older_upper[i][j];
        end else if (i > j) begin
          older[i][j] = !older_upper[j][i];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // oldest ready bank, a flat AND over the age matrix
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic beaten;
      beaten = 1'b0;
      for (int j = 0; j < 9; j++) begin
        beaten = beaten | (ready[j] & older[j][i]);
      end
      oldest[i] = ready[i] & !beaten;
    end
  end

  assign any_ready = |ready;

  always_comb begin
    oldest_bank = 4'd0;
    for (int i = 0; i < 9; i++) begin
      if (oldest[i]) begin
        oldest_bank = oldest_bank | 4'(i);
      end
    end
  end

  // FREE BANK FOR THE WRITER
  always_comb begin
    free_valid = 1'b0;
    free_bank = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bank_state[i] == FREE) begin
        free_valid = 1'b1;
        free_bank = 3'(i);
      end
    end
  end

  // LINKS
  for (genvar n = 0; n < 4; n++) begin : g_link
    vtx_sched_link u_link (
      .clk_core        (clk_core),
      .rst_n           (rst_dp_n),
      .timeout_units   (cfg_timeout),
      .part_lane       (part_lane[n]),
      .part_restart    (part_restart[n]),
      .sent            (sent[n]),
      .abort_ack       (abort_ack[n]),
      .credit_edge     (credit_edge[n]),
      .credit_level    (credit_level[n]),
      .take_credit     (take_credit[n]),
      .take_down       (take_down[n]),
      .take_ack        (take_ack[n]),
      .take_issue      (take_issue[n]),
      .issue_bank      (issue_bank),
      .issue_last      (issue_last),
      .desc_valid_next (desc_valid_next[n]),
      .credit_request  (credit_request[n]),
      .down_request    (down_request[n]),
      .down_reset      (down_reset[n]),
      .ack_request     (ack_request[n]),
      .new_line_ok     (new_line_ok[n]),
      .continue_ok     (continue_ok[n]),
      .blocked         (blocked[n]),
      .up              (up[n]),
      .quiet           (quiet[n]),
      .busy            (busy[n]),
      .abort_wait      (abort_wait[n]),
      .current_bank    (current_bank[n]),
      .list_empty      (list_empty[n]),
      .head_bank       (head_bank[n]),
      .head_last       (head_last[n]),
      .credits         (credits[n]),
      .list_count      (list_count[n]),
      .list_flat       (list_flat[n]),
      .abort_req       (abort_req[n])
    );
  end

  assign link_up = up;

  // LINK RESET REQUESTS
  // Registered and cleared by the datapath reset, so that no lane sees
  // link_lr during the pulse, whatever its own synchronizers do.
  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      link_lr <= 4'd0;
    end else begin
      link_lr <= quiet;
    end
  end

  // EVENT SELECTION
  // One table event a cycle: credit return, then timeout or lane reset, then
  // abort acknowledge, then issue. Lower link numbers first within a kind.
  assign any_credit = |credit_request;
  assign any_down = |down_request;
  assign any_ack = |ack_request;
  assign take_credit = credit_request & ~(credit_request - 4'd1);
  assign take_down = any_credit ? 4'd0 : (down_request & ~(down_request - 4'd1));
  assign take_ack = (any_credit | any_down) ? 4'd0 : (ack_request & ~(ack_request - 4'd1));
  assign issue_enable = !(any_credit | any_down | any_ack);

  // ISSUE CHOICE
  // frame 1 of a line in progress goes first, then the oldest ready line round robin
  assign any_continue = |continue_ok;

  always_comb begin
    continue_link = 2'd0;
    for (int n = 3; n >= 0; n--) begin
      if (continue_ok[n]) begin
        continue_link = 2'(n);
      end
    end
  end

  always_comb begin
    logic [1:0] candidate;
    new_found = 1'b0;
    new_link = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      candidate = rr + 2'(k);
      if (new_line_ok[candidate]) begin
        new_found = 1'b1;
        new_link = candidate;
      end
    end
  end

  assign issue_new = issue_enable & !any_continue & any_ready & new_found;
  assign issue_go = issue_enable & (any_continue | (any_ready & new_found));
  assign issue_link = any_continue ? continue_link : new_link;
  assign issue_bank = any_continue ? current_bank[continue_link] : oldest_bank;
  assign issue_last = any_continue | (oldest_bank == 4'(SNAP));

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      take_issue[n] = issue_go & (issue_link == 2'(n));
    end
    for (int i = 0; i < 9; i++) begin
      issue_select[i] = any_continue ? (current_bank[continue_link] == 4'(i)) : oldest[i];
    end
  end

  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      rr <= 2'd0;
    end else if (issue_new) begin
      rr <= new_link + 2'd1;
    end
  end

  // TABLE UPDATES
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      credit_free[i] = 1'b0;
      reissue[i] = 1'b0;
      for (int n = 0; n < 4; n++) begin
        if (take_credit[n] & !list_empty[n] & head_last[n] & (head_bank[n] == 4'(i))) begin
          credit_free[i] = 1'b1;
        end
        // the lane's own bank waits for abort_ack after a timeout
        if (take_down[n] & (bank_state[i] == ISSUED) & (bank_owner_lane[i] == 2'(n)) &
            !(!down_reset[n] & busy[n] & (current_bank[n] == 4'(i)))) begin
          reissue[i] = 1'b1;
        end
        if (take_ack[n] & (current_bank[n] == 4'(i))) begin
          reissue[i] = 1'b1;
        end
      end
    end
  end

  assign snap_release = wr_done & (bank_state[SNAP] == WRITING);

  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      bank_state <= '0;
      bank_owner_valid <= '0;
      bank_owner_lane <= '0;
    end else begin
      for (int i = 0; i < 9; i++) begin
        if (credit_free[i]) begin
          bank_state[i] <= FREE;
          bank_owner_valid[i] <= 1'b0;
        end
        if (reissue[i]) begin
          bank_state[i] <= READY;
          bank_owner_valid[i] <= 1'b0;
        end
        if (issue_new & (oldest_bank == 4'(i))) begin
          bank_state[i] <= ISSUED;
          bank_owner_valid[i] <= 1'b1;
          bank_owner_lane[i] <= new_link;
        end
      end
      for (int i = 0; i < 8; i++) begin
        if (wr_alloc & (wr_alloc_bank == 3'(i))) begin
          bank_state[i] <= WRITING;
        end
        if (wr_done & (wr_done_bank == 3'(i))) begin
          bank_state[i] <= READY;
        end
        if (wr_drop & (wr_drop_bank == 3'(i))) begin
          bank_state[i] <= FREE;
        end
      end
      // snapshot held from anc_req until the next line is done
      if (anc_req & (bank_state[SNAP] == FREE)) begin
        bank_state[SNAP] <= WRITING;
      end
      if (snap_release) begin
        bank_state[SNAP] <= READY;
      end
    end
  end

  // LINE FIELDS
  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      line_table <= '0;
      container_table <= '0;
      flags_table <= '0;
      count_table <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (wr_done & (wr_done_bank == 3'(i))) begin
          line_table[i] <= wr_done_line;
          container_table[i] <= wr_done_container;
          flags_table[i] <= wr_done_flags;
          count_table[i] <= wr_done_count;
        end
      end
      if (snap_release) begin
        container_table[SNAP] <= wr_done_container;
      end
    end
  end

  // a finished line is younger than every line in the table, a released snapshot
  // sits just ahead of it
  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      older_upper <= '0;
    end else if (wr_done) begin
      for (int i = 0; i < 9; i++) begin
        for (int j = i + 1; j < 9; j++) begin
          if (j == int'(wr_done_bank)) begin
            older_upper[i][j] <= 1'b1;
          end
          if (i == int'(wr_done_bank)) begin
            older_upper[i][j] <= 1'b0;
          end
          if (j == SNAP && snap_release && i != int'(wr_done_bank)) begin
            older_upper[i][j] <= 1'b1;
          end
        end
      end
    end
  end

  // ISSUE STAGE REGISTER
  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      stage_valid <= 1'b0;
      stage_link <= 2'd0;
      stage_bank <= 4'd0;
      stage_select <= 9'd0;
      stage_frame <= 1'b0;
    end else begin
      stage_valid <= issue_go;
      if (issue_go) begin
        stage_link <= issue_link;
        stage_bank <= issue_bank;
        stage_select <= issue_select;
        stage_frame <= any_continue;
      end
    end
  end

  // a link that went down or sees a lane reset never gets the descriptor
  assign link_pass = up & ~blocked & ~take_down;

  vtx_sched_desc u_desc (
    .clk_core        (clk_core),
    .rst_n           (rst_dp_n),
    .cfg_user        (cfg_user),
    .issue_valid     (stage_valid),
    .issue_link      (stage_link),
    .issue_bank      (stage_bank),
    .issue_select    (stage_select),
    .issue_frame     (stage_frame),
    .link_pass       (link_pass),
    .line_table      (line_table),
    .container_table (container_table),
    .flags_table     (flags_table),
    .count_table     (count_table),
    .desc_valid_next (desc_valid_next),
    .desc_valid      (desc_valid),
    .desc_bank       (desc_bank),
    .desc_base       (desc_base),
    .desc_words      (desc_words),
    .desc_fill       (desc_fill),
    .desc_sof_init   (desc_sof_init),
    .desc_eof_term   (desc_eof_term),
    .desc_header     (desc_header)
  );

  // STATUS EVENTS
  always_comb begin
    reissue_count = 3'd0;
    for (int i = 0; i < 9; i++) begin
      reissue_count = reissue_count + 3'(reissue[i]);
    end
  end

  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
      snap_take <= 1'b0;
      ev_anc_skipped <= 1'b0;
      ev_reissue <= 4'd0;
      ev_link_down <= 1'b0;
      ev_credit_error <= 1'b0;
    end else begin
      snap_take <= anc_req & (bank_state[SNAP] == FREE);
      ev_anc_skipped <= anc_req & (bank_state[SNAP] != FREE);
      ev_reissue <= {1'b0, reissue_count};
      ev_link_down <= |(take_down & up);
      ev_credit_error <= |(take_credit & list_empty);
    end
  end

  // CHECKS
  always_ff @(posedge clk_core or negedge rst_dp_n) begin
    if (!rst_dp_n) begin
    end else begin
      assert ($countones(oldest) <= 1) else $error("two oldest ready banks");
      assert ($countones(desc_valid) <= 1) else $error("descriptor to two lanes");
      assert ($countones(take_credit | take_down | take_ack | take_issue) <= 1) else $error("two table events in one cycle");
      assert (!(wr_alloc && bank_state[wr_alloc_bank] != FREE)) else $error("writer takes a bank that is not free");
      assert (!(wr_done && bank_state[wr_done_bank] != WRITING)) else $error("wr_done for a bank not being written");
      assert (!(wr_drop && bank_state[wr_drop_bank] != WRITING)) else $error("wr_drop for a bank not being written");
      for (int i = 0; i < 9; i++) begin
        // one owner: a lane only while issued, the writer only while writing
        assert (bank_owner_valid[i] == (bank_state[i] == ISSUED)) else $error("bank %0d owner does not match its state", i);
      end
      for (int n = 0; n < 4; n++) begin
        assert (!(abort_req[n] && desc_valid[n])) else $error("abort_req with a descriptor on link %0d", n);
        if (busy[n] || abort_wait[n]) begin
          assert (bank_state[current_bank[n]] == ISSUED && bank_owner_lane[current_bank[n]] == 2'(n))
            else $error("lane %0d holds a bank it does not own", n);
        end
        for (int k = 0; k < 4; k++) begin
          if (3'(k) < list_count[n]) begin
            assert (bank_state[list_flat[n][5*k +: 4]] == ISSUED && bank_owner_lane[list_flat[n][5*k +: 4]] == 2'(n))
              else $error("link %0d lists a frame of a bank it does not hold", n);
          end
        end
        if (credit_free[head_bank[n]] && take_credit[n]) begin
          assert (!(busy[n] && current_bank[n] == head_bank[n])) else $error("bank freed while lane %0d reads it", n);
        end
        if (take_issue[n]) begin
          assert (credits[n] != 3'd0 && !busy[n]) else $error("issue to link %0d without credit or to a busy lane", n);
        end
      end
    end
  end

endmodule
