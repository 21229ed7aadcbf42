// MCOR job sequencer

module mcor_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  // Job events and descriptor from the parser
  input  logic        job_create,
  input  logic        job_sign_done,
  input  logic        job_gray_claim,
  input  logic        job_end,
  input  logic        job_drop,
  input  logic        job_buffer,
  input  logic [7:0]  job_tag,
  input  logic [10:0] job_coarse_threshold,
  input  logic [15:0] job_fine_threshold,
  input  logic [3:0]  job_count,
  input  logic [15:0] job_origin_x,
  input  logic [15:0] job_origin_y,
  input  logic        job_slot,
  input  logic [17:0] job_sum_t,
  input  logic [25:0] job_sum_t2,

  // Buffer ownership
  output logic [1:0]  sign_buffer_owned,
  output logic        gray_owned,
  output logic        template_register_owned,
  output logic [1:0]  slot_owned,
  output logic        job_queue_full,

  // Coarse pass and peak list
  output logic        coarse_start,
  output logic        coarse_buffer,
  output logic        coarse_abort,
  input  logic        coarse_pass_done,
  input  logic        coarse_busy,
  output logic        peak_clear,
  output logic [10:0] peak_threshold,
  output logic        peak_take,
  input  logic        peak_list_done,
  input  logic [3:0]  peak_list_count,
  input  logic        peak_busy,

  // Fine pass
  output logic        fine_start,
  output logic [3:0]  fine_count,
  output logic        fine_slot,
  input  logic        fine_gray_done,
  input  logic        fine_busy,

  // Winner selection
  output logic        select_start,
  output logic [3:0]  select_count,
  output logic [17:0] select_sum_t,
  output logic [25:0] select_sum_t2,
  output logic [15:0] select_threshold,
  input  logic        select_done,

  // Result
  output logic        match_start,
  output logic [7:0]  match_tag,
  output logic [15:0] match_origin_x,
  output logic [15:0] match_origin_y,
  output logic [3:0]  match_count,
  input  logic        match_done
);

  // Jobs waiting for the fine stage, oldest in entry 0
  logic        entry_valid [2];
  logic        entry_buffer [2];
  logic        entry_slot [2];
  logic        entry_sign_done [2];
  logic        entry_coarse_started [2];
  logic        entry_pass_ended [2];
  logic        entry_ended [2];
  logic        entry_gray [2];
  logic [7:0]  entry_tag [2];
  logic [10:0] entry_coarse_threshold [2];
  logic [15:0] entry_fine_threshold [2];
  logic [3:0]  entry_count [2];
  logic [15:0] entry_origin_x [2];
  logic [15:0] entry_origin_y [2];
  logic [17:0] entry_sum_t [2];
  logic [25:0] entry_sum_t2 [2];

  // Job in fine, select and result
  logic        stage_valid;
  logic        stage_reading;
  logic        stage_slot;
  logic [3:0]  stage_count;
  logic [7:0]  stage_tag;
  logic [15:0] stage_origin_x;
  logic [15:0] stage_origin_y;
  logic [15:0] stage_fine_threshold;
  logic [17:0] stage_sum_t;
  logic [25:0] stage_sum_t2;

  // Report ownership
  always_comb begin
    sign_buffer_owned = 2'b00;
    template_register_owned = 1'b0;
    slot_owned = 2'b00;
    for (int k = 0; k < 2; k++) begin
      if (entry_valid[k] & !entry_pass_ended[k]) begin
        sign_buffer_owned[entry_buffer[k]] = 1'b1;
        template_register_owned = 1'b1;
      end
      if (entry_valid[k])
        slot_owned[entry_slot[k]] = 1'b1;
    end
    // Fine reads its last template word no later than its last gray word
    if (stage_valid & stage_reading)
      slot_owned[stage_slot] = 1'b1;
  end

  assign job_queue_full = entry_valid[1];

  // Copy the survivors once the previous job has left
  logic       copy;
  logic [3:0] survivor_count;

  assign copy = entry_valid[0] & entry_ended[0] & entry_coarse_started[0] & entry_pass_ended[0]
              & peak_list_done & !stage_valid;
  assign survivor_count = (peak_list_count < entry_count[0]) ? peak_list_count : entry_count[0];

  // Start coarse on the oldest job
  logic coarse_go;

  assign coarse_go = entry_valid[0] & entry_sign_done[0] & !entry_coarse_started[0]
                   & !coarse_busy & !peak_busy & !job_drop;

  // Shift the queue on a copy
  logic shift_valid [2];
  logic shift_coarse_started [2];
  logic shift_pass_ended [2];
  logic shift_gray [2];
  logic newest;

  always_comb begin
    shift_valid[0] = copy ? entry_valid[1] : entry_valid[0];
    shift_coarse_started[0] = copy ? entry_coarse_started[1] : entry_coarse_started[0];
    shift_pass_ended[0] = copy ? entry_pass_ended[1] : entry_pass_ended[0];
    shift_gray[0] = copy ? entry_gray[1] : entry_gray[0];
    shift_valid[1] = copy ? 1'b0 : entry_valid[1];
    shift_coarse_started[1] = entry_coarse_started[1];
    shift_pass_ended[1] = entry_pass_ended[1];
    shift_gray[1] = entry_gray[1];
  end

  assign newest = shift_valid[1];

  // Release the resources of a dropped job
  logic drop_running;
  logic drop_listed;
  logic drop_gray;

  assign drop_running = job_drop & shift_coarse_started[newest] & !shift_pass_ended[newest];
  assign drop_listed = job_drop & shift_coarse_started[newest];
  assign drop_gray = job_drop & shift_gray[newest];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        entry_valid[k] <= 1'b0;
        entry_sign_done[k] <= 1'b0;
        entry_coarse_started[k] <= 1'b0;
        entry_pass_ended[k] <= 1'b0;
        entry_ended[k] <= 1'b0;
        entry_gray[k] <= 1'b0;
      end
    end else begin
      if (copy) begin
        entry_valid[0] <= entry_valid[1];
        entry_sign_done[0] <= entry_sign_done[1];
        entry_coarse_started[0] <= entry_coarse_started[1];
        entry_pass_ended[0] <= entry_pass_ended[1];
        entry_ended[0] <= entry_ended[1];
        entry_gray[0] <= entry_gray[1];
        entry_valid[1] <= 1'b0;
      end

      if (coarse_go)
        entry_coarse_started[0] <= 1'b1;

      if (coarse_pass_done & !copy)
        entry_pass_ended[0] <= 1'b1;

      if (job_create) begin
        entry_valid[shift_valid[0]] <= 1'b1;
        entry_sign_done[shift_valid[0]] <= 1'b0;
        entry_coarse_started[shift_valid[0]] <= 1'b0;
        entry_pass_ended[shift_valid[0]] <= 1'b0;
        entry_ended[shift_valid[0]] <= 1'b0;
        entry_gray[shift_valid[0]] <= 1'b0;
      end

      if (job_sign_done)
        entry_sign_done[newest] <= 1'b1;

      if (job_gray_claim)
        entry_gray[newest] <= 1'b1;

      if (job_end)
        entry_ended[newest] <= 1'b1;

      if (job_drop)
        entry_valid[newest] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      entry_buffer[0] <= entry_buffer[1];
      entry_slot[0] <= entry_slot[1];
      entry_tag[0] <= entry_tag[1];
      entry_coarse_threshold[0] <= entry_coarse_threshold[1];
      entry_fine_threshold[0] <= entry_fine_threshold[1];
      entry_count[0] <= entry_count[1];
      entry_origin_x[0] <= entry_origin_x[1];
      entry_origin_y[0] <= entry_origin_y[1];
      entry_sum_t[0] <= entry_sum_t[1];
      entry_sum_t2[0] <= entry_sum_t2[1];
    end
    if (job_create) begin
      entry_buffer[shift_valid[0]] <= job_buffer;
      entry_slot[shift_valid[0]] <= job_slot;
      entry_tag[shift_valid[0]] <= job_tag;
      entry_coarse_threshold[shift_valid[0]] <= job_coarse_threshold;
      entry_fine_threshold[shift_valid[0]] <= job_fine_threshold;
      entry_count[shift_valid[0]] <= job_count;
      entry_origin_x[shift_valid[0]] <= job_origin_x;
      entry_origin_y[shift_valid[0]] <= job_origin_y;
      entry_sum_t[shift_valid[0]] <= job_sum_t;
      entry_sum_t2[shift_valid[0]] <= job_sum_t2;
    end
  end

  // Gray tile owner
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      gray_owned <= 1'b0;
    else if (fine_gray_done | (copy & (survivor_count == 4'd0)) | drop_gray)
      gray_owned <= 1'b0;
    else if (job_gray_claim)
      gray_owned <= 1'b1;
  end

  // Coarse and peak controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_start <= 1'b0;
      coarse_abort <= 1'b0;
      peak_clear <= 1'b0;
      peak_take <= 1'b0;
    end else begin
      coarse_start <= coarse_go;
      coarse_abort <= drop_running;
      peak_clear <= coarse_go;
      peak_take <= copy | drop_listed;
    end
  end

  assign coarse_buffer = entry_buffer[0];
  assign peak_threshold = entry_coarse_threshold[0];

  // Fine, select and result stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_reading <= 1'b0;
      fine_start <= 1'b0;
      select_start <= 1'b0;
      match_start <= 1'b0;
    end else begin
      fine_start <= copy & (survivor_count != 4'd0);
      select_start <= copy;
      match_start <= select_done;
      if (copy) begin
        stage_valid <= 1'b1;
        stage_reading <= survivor_count != 4'd0;
      end else begin
        if (fine_gray_done)
          stage_reading <= 1'b0;
        if (match_done)
          stage_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (copy) begin
      stage_slot <= entry_slot[0];
      stage_count <= survivor_count;
      stage_tag <= entry_tag[0];
      stage_origin_x <= entry_origin_x[0];
      stage_origin_y <= entry_origin_y[0];
      stage_fine_threshold <= entry_fine_threshold[0];
      stage_sum_t <= entry_sum_t[0];
      stage_sum_t2 <= entry_sum_t2[0];
    end
  end

  assign fine_count = stage_count;
  assign fine_slot = stage_slot;
  assign select_count = stage_count;
  assign select_sum_t = stage_sum_t;
  assign select_sum_t2 = stage_sum_t2;
  assign select_threshold = stage_fine_threshold;
  assign match_tag = stage_tag;
  assign match_origin_x = stage_origin_x;
  assign match_origin_y = stage_origin_y;
  assign match_count = stage_count;

  // Invariants
  assert property (@(posedge clk) disable iff (!rst_n) !job_create || !shift_valid[1]);
  assert property (@(posedge clk) disable iff (!rst_n) !copy || (entry_ended[0] & entry_gray[0] & gray_owned));
  assert property (@(posedge clk) disable iff (!rst_n) !coarse_start || !coarse_busy);
  assert property (@(posedge clk) disable iff (!rst_n) !fine_start || !fine_busy);
  assert property (@(posedge clk) disable iff (!rst_n) !job_gray_claim || !gray_owned);
  assert property (@(posedge clk) disable iff (!rst_n) !(job_sign_done | job_gray_claim | job_end | job_drop) || shift_valid[newest]);

endmodule
