// Control registers and AXI4-Lite slave

module gctx_axi (
  input  logic        clk_ctl,
  input  logic        ctl_reset,
  input  logic        ctl_port_reset,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        request_valid,
  output logic [1:0]  request_kind,
  output logic [3:0]  request_command,
  output logic [5:0]  request_page,
  output logic [19:0] request_map_word,
  input  logic        request_done,
  input  logic        request_error,
  input  logic [19:0] request_read_word,

  output logic [39:5] record_base,
  output logic [9:0]  restore_length,
  output logic        inject_parity,

  input  logic        main_port_reset,
  input  logic [2:0]  main_state,
  input  logic        main_held,
  input  logic        main_dirty,
  input  logic        main_running,
  input  logic [9:0]  save_length,
  input  logic [15:0] unshadowed,
  input  logic [3:0]  main_errors
);

  localparam logic [1:0] KIND_COMMAND = 2'd0;
  localparam logic [1:0] KIND_MAP_READ = 2'd1;
  localparam logic [1:0] KIND_MAP_WRITE = 2'd2;
  localparam logic [1:0] KIND_CLEAR_COUNT = 2'd3;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int ERROR_PROTOCOL = 0;
  localparam int ERROR_TIMEOUT = 1;
  localparam int ERROR_PARITY = 2;
  localparam int ERROR_COMMAND = 3;
  localparam int ERROR_MAP = 4;
  localparam int ERROR_ABORT = 5;
  localparam int ERROR_RECORD = 6;

  localparam logic [2:0] STATE_RESET = 3'd6;

  typedef enum logic [1:0] {
    CHANNEL_IDLE,
    CHANNEL_REQUEST,
    CHANNEL_RESPOND
  } channel_t;

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_WAIT_DONE,
    LINK_WAIT_LOW
  } link_t;

  logic        aw_full_q;
  logic        aw_ready_q;
  logic [11:2] aw_addr_q;
  logic        w_full_q;
  logic        w_ready_q;
  logic [31:0] w_data_q;
  logic [3:0]  w_strb_q;
  logic        ar_full_q;
  logic        ar_ready_q;
  logic [11:2] ar_addr_q;

  logic        b_valid_q;
  logic [1:0]  b_resp_q;
  logic        r_valid_q;
  logic [31:0] r_data_q;
  logic [1:0]  r_resp_q;

  channel_t    write_state_q;
  channel_t    read_state_q;
  link_t       link_state_q;
  logic        link_for_write_q;

  logic [39:5] base_q;
  logic [9:0]  restore_length_q;
  logic        inject_q;
  logic [6:0]  error_q;

  logic        request_valid_q;
  logic [1:0]  request_kind_q;
  logic [3:0]  request_command_q;
  logic [5:0]  request_page_q;
  logic [19:0] request_map_word_q;

  // capture address and data channels beside the pins
  logic aw_take;
  logic w_take;
  logic ar_take;
  logic write_release;
  logic read_release;
  logic aw_full_next;
  logic w_full_next;
  logic ar_full_next;

  assign aw_take = axi_awvalid && aw_ready_q;
  assign w_take = axi_wvalid && w_ready_q;
  assign ar_take = axi_arvalid && ar_ready_q;
  assign write_release = b_valid_q && axi_bready;
  assign read_release = r_valid_q && axi_rready;

  assign aw_full_next = !ctl_reset && (aw_take || (aw_full_q && !write_release));
  assign w_full_next = !ctl_reset && (w_take || (w_full_q && !write_release));
  assign ar_full_next = !ctl_reset && (ar_take || (ar_full_q && !read_release));

  always_ff @(posedge clk_ctl) begin
    aw_full_q <= aw_full_next;
    w_full_q <= w_full_next;
    ar_full_q <= ar_full_next;
    aw_ready_q <= !ctl_port_reset && !aw_full_next;
    w_ready_q <= !ctl_port_reset && !w_full_next;
    ar_ready_q <= !ctl_port_reset && !ar_full_next;
  end

  always_ff @(posedge clk_ctl) begin
    if (aw_take)
      aw_addr_q <= axi_awaddr[11:2];
    if (w_take) begin
      w_data_q <= axi_wdata;
      w_strb_q <= axi_wstrb;
    end
    if (ar_take)
      ar_addr_q <= axi_araddr[11:2];
  end

  // decode both addresses
  logic [9:0]  write_word;
  logic [9:0]  read_word;
  logic        write_is_map;
  logic        read_is_map;
  logic [31:0] strobe_mask;
  logic [3:0]  write_command;
  logic        command_single;

  assign write_word = aw_addr_q[11:2];
  assign read_word = ar_addr_q[11:2];
  assign write_is_map = aw_addr_q[11:8] == 4'h8;
  assign read_is_map = ar_addr_q[11:8] == 4'h8;
  assign strobe_mask = {{8{w_strb_q[3]}}, {8{w_strb_q[2]}}, {8{w_strb_q[1]}}, {8{w_strb_q[0]}}};
  assign write_command = w_strb_q[0] ? w_data_q[3:0] : 4'd0;
  assign command_single = write_command != 4'd0 && (write_command & (write_command - 4'd1)) == 4'd0;

  // answer local reads
  logic [31:0] status_word;
  logic [31:0] local_read_data;
  logic        local_read_hit;

  assign status_word = {25'd0, main_dirty, (main_port_reset || main_state != 3'd0), main_held && !main_port_reset, 1'b0,
                        main_port_reset ? STATE_RESET : main_state};

  always_comb begin
    local_read_hit = 1'b1;
    local_read_data = 32'd0;
    case (read_word)
      10'h000: local_read_data = 32'd0;
      10'h001: local_read_data = status_word;
      10'h002: local_read_data = {25'd0, error_q};
      10'h003: local_read_data = {base_q[31:5], 5'd0};
      10'h004: local_read_data = {24'd0, base_q[39:32]};
      10'h005: local_read_data = {22'd0, save_length};
      10'h006: local_read_data = {22'd0, restore_length_q};
      10'h007: local_read_data = {16'd0, unshadowed};
      10'h008: local_read_data = {31'd0, inject_q};
      default: local_read_hit = 1'b0;
    endcase
  end

  // pass requests to the main domain, writes first
  logic write_wants_link;
  logic read_wants_link;
  logic link_start;
  logic link_start_write;
  logic link_finish;
  logic link_failed;

  assign write_wants_link = write_state_q == CHANNEL_REQUEST;
  assign read_wants_link = read_state_q == CHANNEL_REQUEST;
  assign link_start = link_state_q == LINK_IDLE && !request_done && (write_wants_link || read_wants_link);
  assign link_start_write = write_wants_link;
  assign link_failed = main_port_reset;
  assign link_finish = link_state_q == LINK_WAIT_DONE && (request_done || link_failed);

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      link_state_q <= LINK_IDLE;
      link_for_write_q <= 1'b0;
      request_valid_q <= 1'b0;
    end else begin
      case (link_state_q)
        LINK_IDLE: begin
          if (link_start && !link_failed) begin
            link_state_q <= LINK_WAIT_DONE;
            request_valid_q <= 1'b1;
          end
          link_for_write_q <= link_start_write;
        end
        LINK_WAIT_DONE: begin
          if (link_finish) begin
            link_state_q <= LINK_WAIT_LOW;
            request_valid_q <= 1'b0;
          end
        end
        default: begin
          if (!request_done)
            link_state_q <= LINK_IDLE;
        end
      endcase
    end
  end

  // load the request fields as the link starts
  always_ff @(posedge clk_ctl) begin
    if (link_start && link_state_q == LINK_IDLE) begin
      if (link_start_write) begin
        request_page_q <= aw_addr_q[7:2];
        request_command_q <= write_command;
        request_map_word_q <= {w_data_q[31], w_data_q[23:16], w_data_q[10:0]};
        if (write_is_map)
          request_kind_q <= KIND_MAP_WRITE;
        else if (write_word == 10'h007)
          request_kind_q <= KIND_CLEAR_COUNT;
        else
          request_kind_q <= KIND_COMMAND;
      end else begin
        request_page_q <= ar_addr_q[7:2];
        request_kind_q <= KIND_MAP_READ;
      end
    end
  end

  logic link_bad;
  logic link_for_write_done;
  logic link_for_read_done;
  logic immediate_failure;

  // fail a request that meets the main reset
  assign immediate_failure = link_state_q == LINK_IDLE && link_start && link_failed;
  assign link_bad = link_failed || request_error;
  assign link_for_write_done = (link_finish && link_for_write_q) || (immediate_failure && link_start_write);
  assign link_for_read_done = (link_finish && !link_for_write_q) || (immediate_failure && !link_start_write);

  // answer writes
  logic       write_local;
  logic [1:0] write_local_resp;
  logic       write_needs_link;

  always_comb begin
    write_local = 1'b1;
    write_local_resp = RESP_OKAY;
    write_needs_link = 1'b0;
    if (write_is_map) begin
      write_local = 1'b0;
      write_needs_link = w_strb_q == 4'hf;
      write_local_resp = RESP_SLVERR;
    end else begin
      case (write_word)
        10'h000: write_needs_link = command_single;
        10'h001, 10'h002, 10'h003, 10'h004, 10'h005, 10'h006, 10'h008: ;
        10'h007: write_needs_link = 1'b1;
        default: write_local_resp = RESP_SLVERR;
      endcase
    end
  end

  logic write_begin;
  logic [1:0] link_write_resp;
  logic       map_write_refused;
  logic       command_refused;

  assign write_begin = write_state_q == CHANNEL_IDLE && aw_full_q && w_full_q && !ctl_reset;
  assign link_write_resp = (request_kind_q == KIND_MAP_WRITE && link_bad) ? RESP_SLVERR : RESP_OKAY;
  assign map_write_refused = write_begin && !write_needs_link && write_is_map;
  assign command_refused = write_begin && write_word == 10'h000 && !write_is_map && write_command != 4'd0 && !command_single;

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      write_state_q <= CHANNEL_IDLE;
      b_valid_q <= 1'b0;
      b_resp_q <= RESP_OKAY;
    end else begin
      case (write_state_q)
        CHANNEL_IDLE: begin
          if (write_begin) begin
            if (write_needs_link) begin
              write_state_q <= CHANNEL_REQUEST;
            end else begin
              write_state_q <= CHANNEL_RESPOND;
              b_valid_q <= 1'b1;
              b_resp_q <= write_local ? write_local_resp : RESP_SLVERR;
            end
          end
        end
        CHANNEL_REQUEST: begin
          if (link_for_write_done) begin
            write_state_q <= CHANNEL_RESPOND;
            b_valid_q <= 1'b1;
            if (immediate_failure)
              b_resp_q <= write_is_map ? RESP_SLVERR : RESP_OKAY;
            else
              b_resp_q <= link_write_resp;
          end
        end
        default: begin
          if (write_release) begin
            write_state_q <= CHANNEL_IDLE;
            b_valid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // answer reads
  logic read_begin;

  assign read_begin = read_state_q == CHANNEL_IDLE && ar_full_q && !ctl_reset;

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      read_state_q <= CHANNEL_IDLE;
      r_valid_q <= 1'b0;
      r_resp_q <= RESP_OKAY;
      r_data_q <= 32'd0;
    end else begin
      case (read_state_q)
        CHANNEL_IDLE: begin
          if (read_begin) begin
            if (read_is_map) begin
              read_state_q <= CHANNEL_REQUEST;
            end else begin
              read_state_q <= CHANNEL_RESPOND;
              r_valid_q <= 1'b1;
              r_resp_q <= local_read_hit ? RESP_OKAY : RESP_SLVERR;
              r_data_q <= local_read_data;
            end
          end
        end
        CHANNEL_REQUEST: begin
          if (link_for_read_done) begin
            read_state_q <= CHANNEL_RESPOND;
            r_valid_q <= 1'b1;
            if (link_bad) begin
              r_resp_q <= RESP_SLVERR;
              r_data_q <= 32'd0;
            end else begin
              r_resp_q <= RESP_OKAY;
              r_data_q <= {request_read_word[19], 7'd0, request_read_word[18:11], 5'd0, request_read_word[10:0]};
            end
          end
        end
        default: begin
          if (read_release) begin
            read_state_q <= CHANNEL_IDLE;
            r_valid_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // write registers by byte strobe
  logic        local_write;
  logic [31:5] base_low_word;
  logic [7:0]  base_high_word;
  logic [9:0]  length_word;

  assign local_write = write_begin && !write_needs_link && write_local;
  assign base_low_word = (base_q[31:5] & ~strobe_mask[31:5]) | (w_data_q[31:5] & strobe_mask[31:5]);
  assign base_high_word = (base_q[39:32] & ~strobe_mask[7:0]) | (w_data_q[7:0] & strobe_mask[7:0]);
  assign length_word = (restore_length_q & ~strobe_mask[9:0]) | (w_data_q[9:0] & strobe_mask[9:0]);

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset) begin
      base_q <= '0;
      restore_length_q <= '0;
      inject_q <= 1'b0;
    end else if (local_write) begin
      case (write_word)
        10'h003: base_q[31:5] <= base_low_word;
        10'h004: base_q[39:32] <= base_high_word;
        10'h006: restore_length_q <= length_word;
        10'h008: begin
          if (w_strb_q[0])
            inject_q <= w_data_q[0];
        end
        default: ;
      endcase
    end
  end

  // collect sticky errors
  logic [6:0] error_set;
  logic [6:0] error_clear;

  always_comb begin
    error_set = 7'd0;
    error_set[ERROR_PROTOCOL] = main_errors[0];
    error_set[ERROR_TIMEOUT] = main_errors[1];
    error_set[ERROR_PARITY] = main_errors[2];
    error_set[ERROR_RECORD] = main_errors[3];
    error_set[ERROR_ABORT] = main_port_reset && main_running;
    error_set[ERROR_COMMAND] = command_refused
                               || (link_for_write_done && request_kind_q == KIND_COMMAND && link_bad)
                               || (link_for_write_done && immediate_failure && write_word == 10'h000 && !write_is_map);
    error_set[ERROR_MAP] = map_write_refused
                           || (link_for_write_done && (request_kind_q == KIND_MAP_WRITE || (immediate_failure && write_is_map)) && link_bad);
  end

  assign error_clear = (local_write && write_word == 10'h002 && w_strb_q[0]) ? w_data_q[6:0] : 7'd0;

  always_ff @(posedge clk_ctl) begin
    if (ctl_reset)
      error_q <= 7'd0;
    else
      error_q <= (error_q & ~error_clear) | error_set;
  end

  // drive the outputs
  assign axi_awready = aw_ready_q;
  assign axi_wready = w_ready_q;
  assign axi_arready = ar_ready_q;
  assign axi_bvalid = b_valid_q;
  assign axi_bresp = b_resp_q;
  assign axi_rvalid = r_valid_q;
  assign axi_rdata = r_data_q;
  assign axi_rresp = r_resp_q;

  assign request_valid = request_valid_q;
  assign request_kind = request_kind_q;
  assign request_command = request_command_q;
  assign request_page = request_page_q;
  assign request_map_word = request_map_word_q;
  assign record_base = base_q;
  assign restore_length = restore_length_q;
  assign inject_parity = inject_q;

endmodule
