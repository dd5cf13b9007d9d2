// Garcinia-CTX context save and restore engine

module gctx #(
  parameter int COMPACT_LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctl_rst_n,
  output logic         ctl_phase,

  input  logic         reg_in_valid,
  output logic         reg_in_ready,
  input  logic [15:0]  reg_in_addr,
  input  logic [31:0]  reg_in_data,

  output logic         replay_valid,
  input  logic         replay_ready,
  output logic [15:0]  replay_addr,
  output logic [31:0]  replay_data,

  output logic         mem_wr_valid,
  input  logic         mem_wr_ready,
  output logic [39:0]  mem_wr_addr,
  output logic [255:0] mem_wr_data,
  output logic         mem_rd_valid,
  input  logic         mem_rd_ready,
  output logic [39:0]  mem_rd_addr,
  input  logic         mem_rsp_valid,
  output logic         mem_rsp_ready,
  input  logic [255:0] mem_rsp_data,

  output logic [11:0]  drain_req,
  input  logic [11:0]  drain_ack,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // beats a save may hold past the assembler, one for each staging entry
  localparam int SAVE_WINDOW = 128;

  // tie the scan outputs low until the chains are stitched
  assign scan_out = 16'd0;

  // clocks and resets
  logic clk_ctl;
  logic main_reset;
  logic main_port_reset;
  logic ctl_reset;
  logic ctl_port_reset;
  logic full_reset;

  gctx_clocks u_clocks (
    .clk             (clk),
    .rst_n           (rst_n),
    .ctl_rst_n       (ctl_rst_n),
    .scan_en         (scan_en),
    .clk_ctl         (clk_ctl),
    .ctl_phase       (ctl_phase),
    .main_reset      (main_reset),
    .main_port_reset (main_port_reset),
    .ctl_reset       (ctl_reset),
    .ctl_port_reset  (ctl_port_reset),
    .full_reset      (full_reset)
  );

  // control registers
  logic        request_valid;
  logic [1:0]  request_kind;
  logic [3:0]  request_command;
  logic [5:0]  request_page;
  logic [19:0] request_map_word;
  logic        request_done;
  logic        request_error;
  logic [19:0] request_read_word;
  logic [39:5] record_base;
  logic [9:0]  restore_length;
  logic        inject_parity;
  logic [2:0]  main_state;
  logic        main_held;
  logic        main_running;
  logic        dirty;
  logic [9:0]  save_length;
  logic [15:0] unshadowed;
  logic [3:0]  main_errors;

  gctx_axi u_axi (
    .clk_ctl           (clk_ctl),
    .ctl_reset         (ctl_reset),
    .ctl_port_reset    (ctl_port_reset),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .request_valid     (request_valid),
    .request_kind      (request_kind),
    .request_command   (request_command),
    .request_page      (request_page),
    .request_map_word  (request_map_word),
    .request_done      (request_done),
    .request_error     (request_error),
    .request_read_word (request_read_word),
    .record_base       (record_base),
    .restore_length    (restore_length),
    .inject_parity     (inject_parity),
    .main_port_reset   (main_port_reset),
    .main_state        (main_state),
    .main_held         (main_held),
    .main_dirty        (dirty),
    .main_running      (main_running),
    .save_length       (save_length),
    .unshadowed        (unshadowed),
    .main_errors       (main_errors)
  );

  // main sequencer
  logic        map_request;
  logic        map_write;
  logic        map_write_allowed;
  logic        map_done;
  logic        map_refused;
  logic [19:0] map_read_word;
  logic        unshadowed_clear;
  logic        intake_stall;
  logic        restore_mode;
  logic        intake_idle;
  logic        map_wiping;
  logic        drain_start;
  logic        drain_release;
  logic        drain_waiting;
  logic        drain_held;
  logic        drain_timeout;
  logic        drain_protocol;
  logic        clear_start;
  logic        clear_busy;
  logic        save_start;
  logic        save_finished;
  logic [9:0]  total_beats;
  logic        parity_event;
  logic        restore_start;
  logic        restore_finished;
  logic        record_ended;
  logic        replay_empty;
  logic        record_event;
  logic [39:5] run_base;
  logic [9:0]  run_length;

  gctx_ctrl u_ctrl (
    .clk               (clk),
    .scan_en           (scan_en),
    .main_reset        (main_reset),
    .full_reset        (full_reset),
    .request_valid     (request_valid),
    .request_kind      (request_kind),
    .request_command   (request_command),
    .request_done      (request_done),
    .request_error     (request_error),
    .request_read_word (request_read_word),
    .record_base       (record_base),
    .restore_length    (restore_length),
    .map_request       (map_request),
    .map_write         (map_write),
    .map_write_allowed (map_write_allowed),
    .map_done          (map_done),
    .map_refused       (map_refused),
    .map_read_word     (map_read_word),
    .unshadowed_clear  (unshadowed_clear),
    .map_wiping        (map_wiping),
    .intake_stall      (intake_stall),
    .restore_mode      (restore_mode),
    .intake_idle       (intake_idle),
    .drain_start       (drain_start),
    .drain_release     (drain_release),
    .drain_waiting     (drain_waiting),
    .drain_held        (drain_held),
    .drain_timeout     (drain_timeout),
    .drain_protocol    (drain_protocol),
    .clear_start       (clear_start),
    .clear_busy        (clear_busy),
    .dirty             (dirty),
    .save_start        (save_start),
    .save_finished     (save_finished),
    .save_beats        (total_beats),
    .parity_event      (parity_event),
    .restore_start     (restore_start),
    .restore_finished  (restore_finished),
    .record_ended      (record_ended),
    .replay_empty      (replay_empty),
    .record_event      (record_event),
    .run_base          (run_base),
    .run_length        (run_length),
    .main_state        (main_state),
    .main_held         (main_held),
    .main_running      (main_running),
    .save_length       (save_length),
    .main_errors       (main_errors)
  );

  gctx_drain_seq u_drain_seq (
    .clk            (clk),
    .main_reset     (main_reset),
    .full_reset     (full_reset),
    .start          (drain_start),
    .release_all    (drain_release),
    .drain_ack      (drain_ack),
    .drain_req      (drain_req),
    .waiting        (drain_waiting),
    .held           (drain_held),
    .timeout_event  (drain_timeout),
    .protocol_event (drain_protocol)
  );

  // intake and shadow write path
  logic        register_valid;
  logic [15:0] register_addr;
  logic [31:0] register_data;
  logic        map_turn;
  logic        west_valid;
  logic [11:0] west_index;
  logic [33:0] west_word;
  logic        east_valid;
  logic [11:0] east_index;
  logic [33:0] east_word;
  logic        mark_valid;
  logic [11:0] mark_index;
  logic [11:0] mark_owner;

  gctx_intake u_intake (
    .clk               (clk),
    .scan_en           (scan_en),
    .main_reset        (main_reset),
    .main_port_reset   (main_port_reset),
    .full_reset        (full_reset),
    .reg_in_valid      (reg_in_valid),
    .reg_in_ready      (reg_in_ready),
    .reg_in_addr       (reg_in_addr),
    .reg_in_data       (reg_in_data),
    .stall             (intake_stall),
    .restore_mode      (restore_mode),
    .restore_valid     (register_valid),
    .restore_addr      (register_addr),
    .restore_data      (register_data),
    .map_turn          (map_turn),
    .inject_parity     (inject_parity),
    .map_request       (map_request),
    .map_write         (map_write),
    .map_page          (request_page),
    .map_word          (request_map_word),
    .map_write_allowed (map_write_allowed),
    .map_done          (map_done),
    .map_refused       (map_refused),
    .map_read_word     (map_read_word),
    .unshadowed_clear  (unshadowed_clear),
    .unshadowed        (unshadowed),
    .west_valid        (west_valid),
    .west_index        (west_index),
    .west_word         (west_word),
    .east_valid        (east_valid),
    .east_index        (east_index),
    .east_word         (east_word),
    .mark_valid        (mark_valid),
    .mark_index        (mark_index),
    .mark_owner        (mark_owner),
    .wiping            (map_wiping),
    .idle              (intake_idle)
  );

  // bank slices, west array 0 to 7 and east array 8 to 15
  logic             issue_valid;
  logic [7:0]       issue_entry;
  logic [15:0]      issue_mask;
  logic             issue_part;
  logic             issue_header;
  logic [11:0]      issue_owner;
  logic             issue_last;
  logic [15:0][31:0] bank_words;
  logic [15:0]      bank_parity_errors;

  for (genvar bank = 0; bank < 16; bank++) begin : gen_slice
    gctx_bank_slice #(
      .BANK (bank)
    ) u_slice (
      .clk          (clk),
      .scan_en      (scan_en),
      .main_reset   (main_reset),
      .write_valid  (bank < 8 ? west_valid : east_valid),
      .write_index  (bank < 8 ? west_index : east_index),
      .write_word   (bank < 8 ? west_word : east_word),
      .read_valid   (issue_valid),
      .read_entry   (issue_entry),
      .read_enable  (issue_mask[bank]),
      .read_word    (bank_words[bank]),
      .parity_error (bank_parity_errors[bank])
    );
  end

  // bitmap and owner table
  logic        bitmap_read_enable;
  logic [5:0]  bitmap_read_row;
  logic [63:0] bitmap_read_data;
  logic [63:0] summary;
  logic [7:0]  summary_groups;
  logic [5:0]  owner_row;
  logic [47:0] owners;

  gctx_bitmap u_bitmap (
    .clk            (clk),
    .scan_en        (scan_en),
    .main_reset     (main_reset),
    .mark_valid     (mark_valid),
    .mark_index     (mark_index),
    .clear_start    (clear_start),
    .clear_busy     (clear_busy),
    .read_enable    (bitmap_read_enable),
    .read_row       (bitmap_read_row),
    .read_data      (bitmap_read_data),
    .summary        (summary),
    .summary_groups (summary_groups),
    .dirty          (dirty)
  );

  gctx_owner u_owner (
    .clk         (clk),
    .scan_en     (scan_en),
    .main_reset  (main_reset),
    .mark_valid  (mark_valid),
    .mark_entry  (mark_index[11:4]),
    .mark_owner  (mark_owner),
    .read_row    (owner_row),
    .read_owners (owners)
  );

  // save pipeline
  logic        credit_return;
  logic        scan_finished;
  logic [15:0] live_count;
  logic        model_beat;
  logic [15:0] model_beat_tag;

  gctx_scanner #(
    .LANES  (COMPACT_LANES),
    .WINDOW (SAVE_WINDOW)
  ) u_scanner (
    .clk            (clk),
    .scan_en        (scan_en),
    .main_reset     (main_reset),
    .start          (save_start),
    .summary        (summary),
    .summary_groups (summary_groups),
    .read_enable    (bitmap_read_enable),
    .read_row       (bitmap_read_row),
    .read_data      (bitmap_read_data),
    .owner_row      (owner_row),
    .owners         (owners),
    .credit_return  (credit_return),
    .issue_valid    (issue_valid),
    .issue_entry    (issue_entry),
    .issue_mask     (issue_mask),
    .issue_part     (issue_part),
    .issue_header   (issue_header),
    .issue_owner    (issue_owner),
    .issue_last     (issue_last),
    .finished       (scan_finished),
    .total_beats    (total_beats),
    .live_count     (live_count),
    .model_beat     (model_beat),
    .model_beat_tag (model_beat_tag)
  );

  logic                         packed_valid;
  logic [COMPACT_LANES:0][31:0] packed_words;
  logic [4:0]                   packed_count;
  logic                         packed_last;

  gctx_compactor #(
    .LANES (COMPACT_LANES)
  ) u_compactor (
    .clk                (clk),
    .scan_en            (scan_en),
    .main_reset         (main_reset),
    .issue_valid        (issue_valid),
    .issue_mask         (issue_mask),
    .issue_part         (issue_part),
    .issue_header       (issue_header),
    .issue_owner        (issue_owner),
    .issue_last         (issue_last),
    .bank_words         (bank_words),
    .bank_parity_errors (bank_parity_errors),
    .packed_valid       (packed_valid),
    .packed_words       (packed_words),
    .packed_count       (packed_count),
    .packed_last        (packed_last),
    .parity_event       (parity_event)
  );

  logic         beat_valid;
  logic [255:0] beat_data;

  gctx_assembler #(
    .LANES (COMPACT_LANES)
  ) u_assembler (
    .clk          (clk),
    .scan_en      (scan_en),
    .main_reset   (main_reset),
    .packed_valid (packed_valid),
    .packed_words (packed_words),
    .packed_count (packed_count),
    .packed_last  (packed_last),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data)
  );

  // staging buffer, shared by save and restore
  logic         return_valid;
  logic [255:0] return_data;
  logic         mem_read_request;
  logic         expander_read_request;
  logic         stage_read_granted;
  logic         stage_read_valid;
  logic [255:0] stage_read_data;
  logic [7:0]   stored;

  gctx_staging u_staging (
    .clk          (clk),
    .main_reset   (main_reset),
    .start        (save_start || restore_start),
    .write_valid  (restore_mode ? return_valid : beat_valid),
    .write_data   (restore_mode ? return_data : beat_data),
    .read_request (restore_mode ? expander_read_request : mem_read_request),
    .read_granted (stage_read_granted),
    .read_valid   (stage_read_valid),
    .read_data    (stage_read_data),
    .stored       (stored)
  );

  // memory client
  logic port_load;

  gctx_mem u_mem (
    .clk                (clk),
    .scan_en            (scan_en),
    .main_reset         (main_reset),
    .main_port_reset    (main_port_reset),
    .full_reset         (full_reset),
    .mem_wr_valid       (mem_wr_valid),
    .mem_wr_ready       (mem_wr_ready),
    .mem_wr_addr        (mem_wr_addr),
    .mem_wr_data        (mem_wr_data),
    .mem_rd_valid       (mem_rd_valid),
    .mem_rd_ready       (mem_rd_ready),
    .mem_rd_addr        (mem_rd_addr),
    .mem_rsp_valid      (mem_rsp_valid),
    .mem_rsp_ready      (mem_rsp_ready),
    .mem_rsp_data       (mem_rsp_data),
    .run_base           (run_base),
    .run_length         (run_length),
    .save_start         (save_start),
    .restore_start      (restore_start),
    .restore_mode       (restore_mode),
    .stored             (stored),
    .stage_read_request (mem_read_request),
    .stage_read_granted (stage_read_granted),
    .stage_read_valid   (stage_read_valid),
    .stage_read_data    (stage_read_data),
    .return_valid       (return_valid),
    .return_data        (return_data),
    .expander_read      (restore_mode && stage_read_granted),
    .scan_finished      (scan_finished),
    .total_beats        (total_beats),
    .credit_return      (credit_return),
    .save_finished      (save_finished),
    .port_load          (port_load)
  );

  // restore expander and replay port
  logic replay_pop;

  gctx_expander u_expander (
    .clk                (clk),
    .scan_en            (scan_en),
    .main_reset         (main_reset),
    .restore_start      (restore_start),
    .restore_mode       (restore_mode),
    .run_length         (run_length),
    .stored             (stored),
    .stage_read_request (expander_read_request),
    .stage_read_granted (stage_read_granted),
    .stage_read_valid   (stage_read_valid),
    .stage_read_data    (stage_read_data),
    .map_turn           (map_turn),
    .replay_pop         (replay_pop),
    .register_valid     (register_valid),
    .register_addr      (register_addr),
    .register_data      (register_data),
    .record_ended       (record_ended),
    .finished           (restore_finished),
    .record_event       (record_event)
  );

  gctx_replay u_replay (
    .clk            (clk),
    .scan_en        (scan_en),
    .main_reset     (main_reset),
    .register_valid (register_valid),
    .map_turn       (map_turn),
    .register_addr  (register_addr),
    .register_data  (register_data),
    .replay_valid   (replay_valid),
    .replay_ready   (replay_ready),
    .replay_addr    (replay_addr),
    .replay_data    (replay_data),
    .pop            (replay_pop),
    .empty          (replay_empty)
  );

  // check that each beat reaches the memory port at most 12 cycles after the row read of
  // the group that completes it, until the write channel first stalls in the save
  logic        port_stalled;
  logic        unstalled_q;
  logic [15:0] latency_tags [32];
  logic [4:0]  tag_write_q;
  logic [4:0]  tag_read_q;
  logic [15:0] latency;

  assign port_stalled = mem_wr_valid && !mem_wr_ready;
  assign latency = live_count - latency_tags[tag_read_q] + 16'd1;

  always_ff @(posedge clk) begin
    if (main_reset)
      live_count <= 16'd0;
    else
      live_count <= live_count + 16'd1;
  end

  always_ff @(posedge clk) begin
    if (main_reset || save_start) begin
      tag_write_q <= 5'd0;
      tag_read_q <= 5'd0;
      unstalled_q <= 1'b1;
    end else begin
      if (port_stalled)
        unstalled_q <= 1'b0;
      if (model_beat) begin
        latency_tags[tag_write_q] <= model_beat_tag;
        tag_write_q <= tag_write_q + 5'd1;
      end
      if (port_load && !restore_mode) begin
        tag_read_q <= tag_read_q + 5'd1;
        // skip the check while the reset pin is low, since flops start at random
        if (unstalled_q && rst_n)
          assert (latency <= 16'd12)
            else $error("save beat %0d reached the memory port %0d cycles after its row read", tag_read_q, latency);
      end
    end
  end

endmodule
