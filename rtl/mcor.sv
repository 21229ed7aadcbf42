// MCOR terrain correlator

module mcor #(
  parameter int LANES = 24
) (
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic [31:0] m_res_tdata,
  output logic        m_res_tvalid,
  output logic        m_res_tlast,
  input  logic        m_res_tready,
  input  logic        scan_en,
  input  logic        scan_mode,
  // Left open until the flow stitches the scan chains
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  assign scan_out = 8'd0;

  // Resets
  logic core_rst_n;
  logic fab_core_rst_n;

  mcor_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  mcor_reset_sync u_fab_core_reset (
    .clk       (clk_fab),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_core_rst_n)
  );

  // Input FIFO
  logic [8*65-1:0] storage;
  logic [3:0]      write_gray;
  logic [3:0]      read_gray;
  logic            flush_request;
  logic            flush_ack;
  logic            beat_valid;
  logic [63:0]     beat_data;
  logic            beat_last;
  logic            beat_ready;
  logic            flush;

  mcor_ingest u_ingest (
    .clk_fab        (clk_fab),
    .rst_fab_n      (rst_fab_n),
    .fab_core_rst_n (fab_core_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .storage        (storage),
    .write_gray     (write_gray),
    .read_gray      (read_gray),
    .flush_request  (flush_request),
    .flush_ack      (flush_ack)
  );

  mcor_fifo_read u_fifo_read (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .storage       (storage),
    .write_gray    (write_gray),
    .read_gray     (read_gray),
    .flush_request (flush_request),
    .flush_ack     (flush_ack),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_ready    (beat_ready),
    .flush         (flush)
  );

  // Parser
  logic [1:0]    sign_buffer_owned;
  logic          gray_owned;
  logic          template_register_owned;
  logic [1:0]    slot_owned;
  logic          job_queue_full;
  logic          job_create;
  logic          job_sign_done;
  logic          job_gray_claim;
  logic          job_end;
  logic          job_drop;
  logic          job_buffer;
  logic [7:0]    job_tag;
  logic [10:0]   job_coarse_threshold;
  logic [15:0]   job_fine_threshold;
  logic [3:0]    job_count;
  logic [15:0]   job_origin_x;
  logic [15:0]   job_origin_y;
  logic          job_slot;
  logic [17:0]   job_sum_t;
  logic [25:0]   job_sum_t2;
  logic [2:0]    parser_s_csb0;
  logic [7:0]    parser_s_addr0;
  logic [31:0]   parser_s0_din0;
  logic [31:0]   parser_s1_din0;
  logic [31:0]   parser_s2_din0;
  logic [3:0]    parser_g_csb0;
  logic [8:0]    parser_g_addr0;
  logic [31:0]   parser_g_even_din0;
  logic [31:0]   parser_g_odd_din0;
  logic [1:0]    parser_t_csb0;
  logic [7:0]    parser_t_addr0;
  logic [31:0]   parser_t_din0;
  logic [1023:0] template_sign;
  logic          error_valid;
  logic [2:0]    error_code;
  logic [7:0]    error_tag;
  logic [7:0]    error_type;
  logic [15:0]   error_beats;
  logic          error_take;
  logic          readback_valid;
  logic [7:0]    readback_tag;
  logic          readback_take;

  mcor_parser u_parser (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .scan_en                 (scan_en),
    .beat_valid              (beat_valid),
    .beat_data               (beat_data),
    .beat_last               (beat_last),
    .beat_ready              (beat_ready),
    .flush                   (flush),
    .sign_buffer_owned       (sign_buffer_owned),
    .gray_owned              (gray_owned),
    .template_register_owned (template_register_owned),
    .slot_owned              (slot_owned),
    .job_queue_full          (job_queue_full),
    .job_create              (job_create),
    .job_sign_done           (job_sign_done),
    .job_gray_claim          (job_gray_claim),
    .job_end                 (job_end),
    .job_drop                (job_drop),
    .job_buffer              (job_buffer),
    .job_tag                 (job_tag),
    .job_coarse_threshold    (job_coarse_threshold),
    .job_fine_threshold      (job_fine_threshold),
    .job_count               (job_count),
    .job_origin_x            (job_origin_x),
    .job_origin_y            (job_origin_y),
    .job_slot                (job_slot),
    .job_sum_t               (job_sum_t),
    .job_sum_t2              (job_sum_t2),
    .s_csb0                  (parser_s_csb0),
    .s_addr0                 (parser_s_addr0),
    .s0_din0                 (parser_s0_din0),
    .s1_din0                 (parser_s1_din0),
    .s2_din0                 (parser_s2_din0),
    .g_csb0                  (parser_g_csb0),
    .g_addr0                 (parser_g_addr0),
    .g_even_din0             (parser_g_even_din0),
    .g_odd_din0              (parser_g_odd_din0),
    .t_csb0                  (parser_t_csb0),
    .t_addr0                 (parser_t_addr0),
    .t_din0                  (parser_t_din0),
    .template_sign           (template_sign),
    .error_valid             (error_valid),
    .error_code              (error_code),
    .error_tag               (error_tag),
    .error_type              (error_type),
    .error_beats             (error_beats),
    .error_take              (error_take),
    .readback_valid          (readback_valid),
    .readback_tag            (readback_tag),
    .readback_take           (readback_take)
  );

  // Sequencer
  logic          coarse_start;
  logic          coarse_buffer;
  logic          coarse_abort;
  logic          coarse_pass_done;
  logic          coarse_busy;
  logic          peak_clear;
  logic [10:0]   peak_threshold;
  logic          peak_take;
  logic          peak_list_done;
  logic [3:0]    peak_list_count;
  logic [8*23-1:0] peak_list;
  logic          peak_busy;
  logic          fine_start;
  logic [3:0]    fine_count;
  logic          fine_slot;
  logic          fine_gray_done;
  logic          fine_busy;
  logic          select_start;
  logic [3:0]    select_count;
  logic [17:0]   select_sum_t;
  logic [25:0]   select_sum_t2;
  logic [15:0]   select_threshold;
  logic          select_done;
  logic          match_start;
  logic [7:0]    match_tag;
  logic [15:0]   match_origin_x;
  logic [15:0]   match_origin_y;
  logic [3:0]    match_count;
  logic          match_done;

  mcor_sequencer u_sequencer (
    .clk                     (clk_core),
    .rst_n                   (core_rst_n),
    .job_create              (job_create),
    .job_sign_done           (job_sign_done),
    .job_gray_claim          (job_gray_claim),
    .job_end                 (job_end),
    .job_drop                (job_drop),
    .job_buffer              (job_buffer),
    .job_tag                 (job_tag),
    .job_coarse_threshold    (job_coarse_threshold),
    .job_fine_threshold      (job_fine_threshold),
    .job_count               (job_count),
    .job_origin_x            (job_origin_x),
    .job_origin_y            (job_origin_y),
    .job_slot                (job_slot),
    .job_sum_t               (job_sum_t),
    .job_sum_t2              (job_sum_t2),
    .sign_buffer_owned       (sign_buffer_owned),
    .gray_owned              (gray_owned),
    .template_register_owned (template_register_owned),
    .slot_owned              (slot_owned),
    .job_queue_full          (job_queue_full),
    .coarse_start            (coarse_start),
    .coarse_buffer           (coarse_buffer),
    .coarse_abort            (coarse_abort),
    .coarse_pass_done        (coarse_pass_done),
    .coarse_busy             (coarse_busy),
    .peak_clear              (peak_clear),
    .peak_threshold          (peak_threshold),
    .peak_take               (peak_take),
    .peak_list_done          (peak_list_done),
    .peak_list_count         (peak_list_count),
    .peak_busy               (peak_busy),
    .fine_start              (fine_start),
    .fine_count              (fine_count),
    .fine_slot               (fine_slot),
    .fine_gray_done          (fine_gray_done),
    .fine_busy               (fine_busy),
    .select_start            (select_start),
    .select_count            (select_count),
    .select_sum_t            (select_sum_t),
    .select_sum_t2           (select_sum_t2),
    .select_threshold        (select_threshold),
    .select_done             (select_done),
    .match_start             (match_start),
    .match_tag               (match_tag),
    .match_origin_x          (match_origin_x),
    .match_origin_y          (match_origin_y),
    .match_count             (match_count),
    .match_done              (match_done)
  );

  // Coarse pass and peak list
  logic          sign_csb1;
  logic [7:0]    sign_addr1;
  logic [31:0]   sign0_dout1;
  logic [31:0]   sign1_dout1;
  logic [31:0]   sign2_dout1;
  logic          pair_valid;
  logic [5:0]    pair_x;
  logic [5:0]    pair_y;
  logic [10:0]   pair_score0;
  logic [10:0]   pair_score1;

  mcor_coarse #(
    .LANES (LANES)
  ) u_coarse (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (coarse_start),
    .buffer        (coarse_buffer),
    .abort         (coarse_abort),
    .template_sign (template_sign),
    .s_csb1        (sign_csb1),
    .s_addr1       (sign_addr1),
    .s_dout1       ({sign2_dout1[15:0], sign1_dout1, sign0_dout1}),
    .pair_valid    (pair_valid),
    .pair_x        (pair_x),
    .pair_y        (pair_y),
    .pair_score0   (pair_score0),
    .pair_score1   (pair_score1),
    .pass_done     (coarse_pass_done),
    .busy          (coarse_busy)
  );

  mcor_peak u_peak (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .clear       (peak_clear),
    .threshold   (peak_threshold),
    .pair_valid  (pair_valid),
    .pair_x      (pair_x),
    .pair_y      (pair_y),
    .pair_score0 (pair_score0),
    .pair_score1 (pair_score1),
    .pass_done   (coarse_pass_done),
    .list_done   (peak_list_done),
    .list_count  (peak_list_count),
    .list        (peak_list),
    .take        (peak_take),
    .busy        (peak_busy)
  );

  // Fine pass and winner selection
  logic [8*23-1:0]    survivors_q;
  logic               fine_g_read;
  logic [3:0]         fine_g_csb0;
  logic [3:0]         fine_g_csb1;
  logic [8:0]         fine_g_addr0;
  logic [8:0]         fine_g_addr1;
  logic [4*32-1:0]    gray_dout0;
  logic [4*32-1:0]    gray_dout1;
  logic               fine_t_read;
  logic [1:0]         fine_t_csb0;
  logic [1:0]         fine_t_csb1;
  logic [7:0]         fine_t_addr0;
  logic [7:0]         fine_t_addr1;
  logic [31:0]        template0_dout0;
  logic [31:0]        template0_dout1;
  logic [31:0]        template1_dout0;
  logic [31:0]        template1_dout1;
  logic               offset_valid;
  logic               offset_ready;
  logic signed [7:0]  offset_x;
  logic signed [7:0]  offset_y;
  logic [2:0]         offset_survivor;
  logic [25:0]        sum_tm;
  logic [25:0]        sum_m2;
  logic [17:0]        sum_m;
  logic               offset_last;
  logic [1:0]         status;
  logic [5:0]         winner_x;
  logic [5:0]         winner_y;
  logic [2:0]         winner_survivor;
  logic signed [37:0] num;
  logic [36:0]        var_m;
  logic [36:0]        var_t;

  mcor_fine u_fine (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .start            (fine_start),
    .count            (fine_count),
    .survivors        (peak_list),
    .slot             (fine_slot),
    .abort            (1'b0),
    .survivor_count_q (),
    .survivors_q      (survivors_q),
    .g_read           (fine_g_read),
    .g_csb0           (fine_g_csb0),
    .g_csb1           (fine_g_csb1),
    .g_addr0          (fine_g_addr0),
    .g_addr1          (fine_g_addr1),
    .g_dout0          (gray_dout0),
    .g_dout1          (gray_dout1),
    .t_read           (fine_t_read),
    .t_csb0           (fine_t_csb0),
    .t_csb1           (fine_t_csb1),
    .t_addr0          (fine_t_addr0),
    .t_addr1          (fine_t_addr1),
    .t0_dout0         (template0_dout0),
    .t0_dout1         (template0_dout1),
    .t1_dout0         (template1_dout0),
    .t1_dout1         (template1_dout1),
    .offset_valid     (offset_valid),
    .offset_ready     (offset_ready),
    .offset_x         (offset_x),
    .offset_y         (offset_y),
    .offset_survivor  (offset_survivor),
    .sum_tm           (sum_tm),
    .sum_m2           (sum_m2),
    .sum_m            (sum_m),
    .offset_last      (offset_last),
    .gray_done        (fine_gray_done),
    .busy             (fine_busy)
  );

  mcor_select u_select (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .start           (select_start),
    .count           (select_count),
    .sum_t           (select_sum_t),
    .sum_t2          (select_sum_t2),
    .threshold       (select_threshold),
    .abort           (1'b0),
    .offset_valid    (offset_valid),
    .offset_ready    (offset_ready),
    .offset_x        (offset_x),
    .offset_y        (offset_y),
    .offset_survivor (offset_survivor),
    .sum_tm          (sum_tm),
    .sum_m2          (sum_m2),
    .sum_m           (sum_m),
    .offset_last     (offset_last),
    .done            (select_done),
    .status          (status),
    .winner_x        (winner_x),
    .winner_y        (winner_y),
    .winner_survivor (winner_survivor),
    .num             (num),
    .var_m           (var_m),
    .var_t           (var_t),
    .busy            ()
  );

  // Result packets and records
  logic        record_csb0;
  logic        record_web0;
  logic [7:0]  record_addr0;
  logic [31:0] record_din0;
  logic        record_csb1;
  logic [7:0]  record_addr1;
  logic [31:0] record_dout1;

  mcor_result u_result (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .match_start     (match_start),
    .match_done      (match_done),
    .match_tag       (match_tag),
    .match_origin_x  (match_origin_x),
    .match_origin_y  (match_origin_y),
    .match_count     (match_count),
    .status          (status),
    .winner_x        (winner_x),
    .winner_y        (winner_y),
    .winner_survivor (winner_survivor),
    .num             (num),
    .var_m           (var_m),
    .var_t           (var_t),
    .survivors       (survivors_q),
    .error_valid     (error_valid),
    .error_code      (error_code),
    .error_tag       (error_tag),
    .error_type      (error_type),
    .error_beats     (error_beats),
    .error_take      (error_take),
    .readback_valid  (readback_valid),
    .readback_tag    (readback_tag),
    .readback_take   (readback_take),
    .r_csb0          (record_csb0),
    .r_web0          (record_web0),
    .r_addr0         (record_addr0),
    .r_din0          (record_din0),
    .r_csb1          (record_csb1),
    .r_addr1         (record_addr1),
    .r_dout1         (record_dout1),
    .m_res_tdata     (m_res_tdata),
    .m_res_tvalid    (m_res_tvalid),
    .m_res_tlast     (m_res_tlast),
    .m_res_tready    (m_res_tready)
  );

  // Sign macros S0 to S2
  logic [31:0] sign_din0 [3];
  logic [31:0] sign_dout1 [3];

  assign sign_din0[0] = parser_s0_din0;
  assign sign_din0[1] = parser_s1_din0;
  assign sign_din0[2] = parser_s2_din0;
  assign sign0_dout1 = sign_dout1[0];
  assign sign1_dout1 = sign_dout1[1];
  assign sign2_dout1 = sign_dout1[2];

  mcor_sram_256x32 u_sign0 (
    .clk    (clk_core),
    .csb0   (parser_s_csb0[0]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (parser_s_addr0),
    .din0   (sign_din0[0]),
    .dout0  (),
    .csb1   (sign_csb1),
    .addr1  (sign_addr1),
    .dout1  (sign_dout1[0])
  );

  mcor_sram_256x32 u_sign1 (
    .clk    (clk_core),
    .csb0   (parser_s_csb0[1]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (parser_s_addr0),
    .din0   (sign_din0[1]),
    .dout0  (),
    .csb1   (sign_csb1),
    .addr1  (sign_addr1),
    .dout1  (sign_dout1[1])
  );

  mcor_sram_256x32 u_sign2 (
    .clk    (clk_core),
    .csb0   (parser_s_csb0[2]),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (parser_s_addr0),
    .din0   (sign_din0[2]),
    .dout0  (),
    .csb1   (sign_csb1),
    .addr1  (sign_addr1),
    .dout1  (sign_dout1[2])
  );

  // Gray macros G0 to G3, port 0 shared by parser writes and fine reads
  logic       gray_csb0 [4];
  logic [8:0] gray_addr0;

  assign gray_addr0 = fine_g_read ? fine_g_addr0 : parser_g_addr0;

  always_comb begin
    for (int m = 0; m < 4; m++)
      gray_csb0[m] = fine_g_read ? fine_g_csb0[m] : parser_g_csb0[m];
  end

  mcor_sram_512x32 u_gray0 (
    .clk    (clk_core),
    .csb0   (gray_csb0[0]),
    .web0   (fine_g_read),
    .wmask0 (4'hf),
    .addr0  (gray_addr0),
    .din0   (parser_g_even_din0),
    .dout0  (gray_dout0[31:0]),
    .csb1   (fine_g_csb1[0]),
    .addr1  (fine_g_addr1),
    .dout1  (gray_dout1[31:0])
  );

  mcor_sram_512x32 u_gray1 (
    .clk    (clk_core),
    .csb0   (gray_csb0[1]),
    .web0   (fine_g_read),
    .wmask0 (4'hf),
    .addr0  (gray_addr0),
    .din0   (parser_g_odd_din0),
    .dout0  (gray_dout0[63:32]),
    .csb1   (fine_g_csb1[1]),
    .addr1  (fine_g_addr1),
    .dout1  (gray_dout1[63:32])
  );

  mcor_sram_512x32 u_gray2 (
    .clk    (clk_core),
    .csb0   (gray_csb0[2]),
    .web0   (fine_g_read),
    .wmask0 (4'hf),
    .addr0  (gray_addr0),
    .din0   (parser_g_even_din0),
    .dout0  (gray_dout0[95:64]),
    .csb1   (fine_g_csb1[2]),
    .addr1  (fine_g_addr1),
    .dout1  (gray_dout1[95:64])
  );

  mcor_sram_512x32 u_gray3 (
    .clk    (clk_core),
    .csb0   (gray_csb0[3]),
    .web0   (fine_g_read),
    .wmask0 (4'hf),
    .addr0  (gray_addr0),
    .din0   (parser_g_odd_din0),
    .dout0  (gray_dout0[127:96]),
    .csb1   (fine_g_csb1[3]),
    .addr1  (fine_g_addr1),
    .dout1  (gray_dout1[127:96])
  );

  // Template macros T0 and T1, port 0 given to fine when it selects the macro
  logic       template_fine [2];
  logic       template_csb0 [2];
  logic [7:0] template_addr0 [2];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      template_fine[m] = fine_t_read & !fine_t_csb0[m];
      template_csb0[m] = template_fine[m] ? 1'b0 : parser_t_csb0[m];
      template_addr0[m] = template_fine[m] ? fine_t_addr0 : parser_t_addr0;
    end
  end

  mcor_sram_256x32 u_template0 (
    .clk    (clk_core),
    .csb0   (template_csb0[0]),
    .web0   (template_fine[0]),
    .wmask0 (4'hf),
    .addr0  (template_addr0[0]),
    .din0   (parser_t_din0),
    .dout0  (template0_dout0),
    .csb1   (fine_t_csb1[0]),
    .addr1  (fine_t_addr1),
    .dout1  (template0_dout1)
  );

  mcor_sram_256x32 u_template1 (
    .clk    (clk_core),
    .csb0   (template_csb0[1]),
    .web0   (template_fine[1]),
    .wmask0 (4'hf),
    .addr0  (template_addr0[1]),
    .din0   (parser_t_din0),
    .dout0  (template1_dout0),
    .csb1   (fine_t_csb1[1]),
    .addr1  (fine_t_addr1),
    .dout1  (template1_dout1)
  );

  // Record macro R
  mcor_sram_256x32 u_record (
    .clk    (clk_core),
    .csb0   (record_csb0),
    .web0   (record_web0),
    .wmask0 (4'hf),
    .addr0  (record_addr0),
    .din0   (record_din0),
    .dout0  (),
    .csb1   (record_csb1),
    .addr1  (record_addr1),
    .dout1  (record_dout1)
  );

  // Port 0 is never shared in one cycle
  assert property (@(posedge clk_core) disable iff (!core_rst_n) !(fine_g_read & (parser_g_csb0 != 4'hf)));
  assert property (@(posedge clk_core) disable iff (!core_rst_n) !(!fine_t_csb0[0] & !parser_t_csb0[0]));
  assert property (@(posedge clk_core) disable iff (!core_rst_n) !(!fine_t_csb0[1] & !parser_t_csb0[1]));

endmodule
