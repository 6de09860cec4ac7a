module ufd_ahb_regs (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         ahb_irq,
  input  logic         clk,
  input  logic         rst_n,
  output logic         cfg_enable,
  output logic [3:0]   cfg_distance,
  output logic [15:0]  cfg_round_limit,
  output logic         cmd_flush,
  output logic         cmd_clear,
  input  logic         sts_idle,
  input  logic [8:0]   sts_queue_count,
  input  logic         sts_clog_full,
  input  logic         sts_flush_busy,
  input  logic         sts_protocol_error,
  input  logic         evt_record,
  input  logic         evt_late,
  input  logic         evt_overflow,
  input  logic         evt_round_end,
  input  logic [15:0]  evt_round_cycles,
  output logic         rbuf_read_request,
  output logic         rbuf_read_request_next,
  output logic [7:0]   rbuf_read_row,
  input  logic         rbuf_read_done,
  input  logic [127:0] rbuf_read_data,
  output logic         cfg_bist_enable,
  output logic         cfg_row_clock_enable,
  output logic         cfg_row_reset_release,
  output logic         cfg_clamp_release,
  output logic         cfg_row_active,
  input  logic         row_ready,
  input  logic         row_active,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_pass_rbuf,
  input  logic         bist_fail_rbuf,
  input  logic         bist_pass_clog,
  input  logic         bist_fail_clog
);

  localparam logic [31:0] ID_VALUE = 32'h1F5D_0001;

  localparam logic [4:0] REG_ID = 5'd0;
  localparam logic [4:0] REG_CTRL = 5'd1;
  localparam logic [4:0] REG_DIST = 5'd2;
  localparam logic [4:0] REG_STATUS = 5'd3;
  localparam logic [4:0] REG_POWER = 5'd4;
  localparam logic [4:0] REG_LIMIT = 5'd5;
  localparam logic [4:0] REG_ROUNDS = 5'd6;
  localparam logic [4:0] REG_LATE_COUNT = 5'd7;
  localparam logic [4:0] REG_OVERFLOW_COUNT = 5'd8;
  localparam logic [4:0] REG_IRQ_ENABLE = 5'd9;
  localparam logic [4:0] REG_IRQ_STATUS = 5'd10;
  localparam logic [4:0] REG_BIST_CTRL = 5'd11;
  localparam logic [4:0] REG_MAX_CYCLES = 5'd12;
  localparam logic [4:0] REG_EVENTS = 5'd14;
  localparam logic [4:0] REG_RBUF_ADDR = 5'd16;
  localparam logic [4:0] REG_RBUF_DATA0 = 5'd17;
  localparam logic [4:0] REG_RBUF_DATA1 = 5'd18;
  localparam logic [4:0] REG_RBUF_DATA2 = 5'd19;
  localparam logic [4:0] REG_RBUF_DATA3 = 5'd20;

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_DATA,
    BUS_REQUEST,
    BUS_WAIT,
    BUS_ERROR
  } bus_state_t;

  typedef enum logic [1:0] {
    LINK_IDLE,
    LINK_EXECUTE,
    LINK_ANSWER
  } link_state_t;

  // hclk side
  logic hreset_n;
  logic access;
  bus_state_t bus_state;
  logic [9:0] bus_addr;
  logic bus_write;
  logic bus_word;
  logic [31:0] bus_wdata;
  logic request;
  logic acknowledge_sync;

  // clk side
  logic request_sync;
  logic acknowledge;
  link_state_t link_state;
  logic [9:0] link_addr;
  logic link_write;
  logic link_word;
  logic [31:0] link_wdata;
  logic [31:0] response_data;
  logic response_error;
  logic write_strobe;
  logic read_strobe;
  logic register_hit;
  logic [4:0] register_index;
  logic [31:0] read_value;

  logic idle_q;
  logic [8:0] queue_count_q;
  logic clog_full_q;
  logic flush_busy_q;
  logic flush_busy_qq;
  logic protocol_error_q;
  logic protocol_error_qq;
  logic row_ready_q;
  logic row_active_q;
  logic bist_busy_q;
  logic bist_done_q;
  logic bist_done_qq;
  logic bist_pass_q;
  logic bist_fail_q;
  logic record_q;
  logic late_q;
  logic overflow_q;
  logic round_end_q;
  logic [15:0] round_cycles_q;

  logic [31:0] rounds;
  logic [31:0] late_count;
  logic [31:0] overflow_count;
  logic [4:0] irq_enable;
  logic [4:0] irq_status;
  logic [4:0] irq_events;
  logic irq_level;
  logic [15:0] max_cycles;
  logic clog_full_seen;
  logic rbuf_valid;
  logic [127:0] rbuf_data;
  logic [3:0] distance_new;
  logic distance_accept;
  logic row_active_new;
  logic row_active_accept;

  ufd_sync u_hreset_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .reset_value(1'b0),
    .data_in(hresetn),
    .data_out(hreset_n)
  );

  ufd_sync u_acknowledge_sync (
    .clk(hclk),
    .rst_n(1'b1),
    .reset_value(1'b0),
    .data_in(acknowledge),
    .data_out(acknowledge_sync)
  );

  ufd_sync u_irq_sync (
    .clk(hclk),
    .rst_n(hreset_n),
    .reset_value(1'b0),
    .data_in(irq_level),
    .data_out(ahb_irq)
  );

  assign access = ahb_hsel && ahb_hready && ahb_htrans[1];

  // A transfer that reaches the slave while it is still in reset gets an error response.
  // The held address and data have no reset, so that a request cut by the reset
  // still carries the transfer as it was issued while clk copies it.
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      request <= 1'b0;
      if (bus_state == BUS_ERROR) begin
        bus_state <= BUS_IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b1;
      end else if (access) begin
        bus_state <= BUS_ERROR;
        ahb_hreadyout <= 1'b0;
        ahb_hresp <= 1'b1;
      end else begin
        bus_state <= BUS_IDLE;
        ahb_hreadyout <= 1'b1;
        ahb_hresp <= 1'b0;
      end
      ahb_hrdata <= '0;
    end else begin
      case (bus_state)
        BUS_IDLE: begin
          ahb_hresp <= 1'b0;
          if (access) begin
            bus_addr <= ahb_haddr[11:2];
            bus_write <= ahb_hwrite;
            bus_word <= ahb_hsize == 3'd2;
            ahb_hreadyout <= 1'b0;
            bus_state <= BUS_DATA;
          end else begin
            ahb_hreadyout <= 1'b1;
          end
        end

        BUS_DATA: begin
          bus_wdata <= ahb_hwdata;
          bus_state <= BUS_REQUEST;
        end

        // The request rises a cycle after its data, so clk sees settled data.
        BUS_REQUEST: begin
          if (!acknowledge_sync) begin
            request <= 1'b1;
            bus_state <= BUS_WAIT;
          end
        end

        BUS_WAIT: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            ahb_hrdata <= response_data;
            if (response_error) begin
              ahb_hresp <= 1'b1;
              bus_state <= BUS_ERROR;
            end else begin
              ahb_hreadyout <= 1'b1;
              bus_state <= BUS_IDLE;
            end
          end
        end

        BUS_ERROR: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b1;
          bus_state <= BUS_IDLE;
        end

        default: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp <= 1'b0;
          bus_state <= BUS_IDLE;
        end
      endcase
    end
  end

  // clk side of the handshake
  ufd_sync u_request_sync (
    .clk(clk),
    .rst_n(1'b1),
    .reset_value(1'b0),
    .data_in(request),
    .data_out(request_sync)
  );

  // In core reset a request is still answered, with an error. The response is written
  // while the acknowledge is low and stays put until the request has fallen.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_state <= LINK_IDLE;
      link_addr <= '0;
      link_write <= 1'b0;
      link_word <= 1'b0;
      link_wdata <= '0;
      if (acknowledge) begin
        acknowledge <= request_sync;
      end else begin
        response_data <= '0;
        response_error <= 1'b1;
        acknowledge <= request_sync && response_error;
      end
    end else begin
      case (link_state)
        LINK_IDLE: begin
          if (acknowledge) begin
            if (!request_sync) begin
              acknowledge <= 1'b0;
            end
          end else if (request_sync) begin
            link_addr <= bus_addr;
            link_write <= bus_write;
            link_word <= bus_word;
            link_wdata <= bus_wdata;
            link_state <= LINK_EXECUTE;
          end
        end

        LINK_EXECUTE: begin
          response_data <= read_value;
          response_error <= 1'b0;
          link_state <= LINK_ANSWER;
        end

        LINK_ANSWER: begin
          acknowledge <= 1'b1;
          link_state <= LINK_IDLE;
        end

        default: link_state <= LINK_IDLE;
      endcase
    end
  end

  assign register_hit = link_addr[9:5] == '0;
  assign register_index = link_addr[4:0];
  assign write_strobe = link_state == LINK_EXECUTE && link_write && link_word && register_hit;
  assign read_strobe = link_state == LINK_EXECUTE && !link_write && register_hit;

  // core inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_q <= 1'b0;
      queue_count_q <= '0;
      clog_full_q <= 1'b0;
      flush_busy_q <= 1'b0;
      flush_busy_qq <= 1'b0;
      protocol_error_q <= 1'b0;
      protocol_error_qq <= 1'b0;
      row_ready_q <= 1'b0;
      row_active_q <= 1'b0;
      bist_busy_q <= 1'b0;
      bist_done_q <= 1'b0;
      bist_done_qq <= 1'b0;
      bist_pass_q <= 1'b0;
      bist_fail_q <= 1'b0;
      record_q <= 1'b0;
      late_q <= 1'b0;
      overflow_q <= 1'b0;
      round_end_q <= 1'b0;
      round_cycles_q <= '0;
    end else begin
      idle_q <= sts_idle;
      queue_count_q <= sts_queue_count;
      clog_full_q <= sts_clog_full;
      flush_busy_q <= sts_flush_busy;
      flush_busy_qq <= flush_busy_q;
      protocol_error_q <= sts_protocol_error;
      protocol_error_qq <= protocol_error_q;
      row_ready_q <= row_ready;
      row_active_q <= row_active;
      bist_busy_q <= bist_busy;
      bist_done_q <= bist_done;
      bist_done_qq <= bist_done_q;
      bist_pass_q <= (bist_pass_rbuf || bist_pass_clog) && !bist_fail_rbuf && !bist_fail_clog;
      bist_fail_q <= bist_fail_rbuf || bist_fail_clog;
      record_q <= evt_record;
      late_q <= evt_late;
      overflow_q <= evt_overflow;
      round_end_q <= evt_round_end;
      round_cycles_q <= evt_round_cycles;
    end
  end

  // read multiplexer
  always_comb begin
    read_value = '0;
    if (register_hit) begin
      case (register_index)
        REG_ID: read_value = ID_VALUE;
        REG_CTRL: read_value = {30'd0, flush_busy_q, cfg_enable};
        REG_DIST: read_value = {28'd0, cfg_distance};
        REG_STATUS: read_value = {15'd0, row_ready_q, protocol_error_q, bist_fail_q, bist_pass_q, bist_busy_q, row_active_q, clog_full_q, queue_count_q, idle_q};
        REG_POWER: read_value = {28'd0, cfg_row_active, cfg_clamp_release, cfg_row_reset_release, cfg_row_clock_enable};
        REG_LIMIT: read_value = {16'd0, cfg_round_limit};
        REG_ROUNDS: read_value = rounds;
        REG_LATE_COUNT: read_value = late_count;
        REG_OVERFLOW_COUNT: read_value = overflow_count;
        REG_IRQ_ENABLE: read_value = {27'd0, irq_enable};
        REG_IRQ_STATUS: read_value = {27'd0, irq_status};
        REG_BIST_CTRL: read_value = {31'd0, cfg_bist_enable};
        REG_MAX_CYCLES: read_value = {16'd0, max_cycles};
        REG_EVENTS: read_value = {31'd0, clog_full_seen};
        REG_RBUF_ADDR: read_value = {22'd0, rbuf_read_request, rbuf_valid, rbuf_read_row};
        REG_RBUF_DATA0: read_value = rbuf_data[31:0];
        REG_RBUF_DATA1: read_value = rbuf_data[63:32];
        REG_RBUF_DATA2: read_value = rbuf_data[95:64];
        REG_RBUF_DATA3: read_value = rbuf_data[127:96];
        default: read_value = '0;
      endcase
    end
  end

  // idle-only changes
  assign distance_new = link_wdata[3:0];
  assign distance_accept = idle_q && distance_new[0] && distance_new >= 4'd3 && (distance_new <= 4'd9 || cfg_row_active);
  assign row_active_new = link_wdata[3];
  assign row_active_accept = idle_q && row_active_new != cfg_row_active && (row_active_new ? row_ready_q : cfg_distance <= 4'd9);

  // configuration and commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_distance <= 4'd9;
      cfg_round_limit <= 16'(ufd_pkg::ROUND_LIMIT_RESET);
      cfg_bist_enable <= 1'b0;
      cfg_row_clock_enable <= 1'b0;
      cfg_row_reset_release <= 1'b0;
      cfg_clamp_release <= 1'b0;
      cfg_row_active <= 1'b0;
      irq_enable <= '0;
      cmd_flush <= 1'b0;
      cmd_clear <= 1'b0;
    end else begin
      cmd_flush <= 1'b0;
      cmd_clear <= 1'b0;
      if (write_strobe) begin
        case (register_index)
          REG_CTRL: begin
            cfg_enable <= link_wdata[0];
            cmd_flush <= link_wdata[1];
            cmd_clear <= link_wdata[2] && idle_q;
          end

          REG_DIST: begin
            if (distance_accept) begin
              cfg_distance <= distance_new;
              cmd_clear <= distance_new != cfg_distance;
            end
          end

          // Bits 0 to 2 change only by a write that leaves the row inactive, so an active row
          // keeps its clock, reset and clamps.
          REG_POWER: begin
            if (!cfg_row_active && !row_active_new) begin
              cfg_row_clock_enable <= link_wdata[0];
              cfg_row_reset_release <= link_wdata[1];
              cfg_clamp_release <= link_wdata[2];
            end
            if (row_active_accept) begin
              cfg_row_active <= row_active_new;
              cmd_clear <= 1'b1;
            end
          end

          REG_LIMIT: cfg_round_limit <= link_wdata[15:0];
          REG_IRQ_ENABLE: irq_enable <= link_wdata[4:0];
          REG_BIST_CTRL: cfg_bist_enable <= link_wdata[0];
          default: ;
        endcase
      end
    end
  end

  // counters and interrupts
  assign irq_events = {protocol_error_q && !protocol_error_qq, bist_done_q && !bist_done_qq, flush_busy_qq && !flush_busy_q, overflow_q, late_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rounds <= '0;
      late_count <= '0;
      overflow_count <= '0;
      irq_status <= '0;
      irq_level <= 1'b0;
      max_cycles <= '0;
      clog_full_seen <= 1'b0;
    end else begin
      if (record_q) begin
        rounds <= rounds + 32'd1;
      end
      if (late_q) begin
        late_count <= late_count + 32'd1;
      end
      if (overflow_q) begin
        overflow_count <= overflow_count + 32'd1;
      end

      if (write_strobe && register_index == REG_IRQ_STATUS) begin
        irq_status <= (irq_status & ~link_wdata[4:0]) | irq_events;
      end else begin
        irq_status <= irq_status | irq_events;
      end
      irq_level <= |(irq_status & irq_enable);

      // A full log in the cycle of the clearing write keeps the bit set.
      if (write_strobe && register_index == REG_EVENTS) begin
        clog_full_seen <= (clog_full_seen & ~link_wdata[0]) | clog_full_q;
      end else begin
        clog_full_seen <= clog_full_seen | clog_full_q;
      end

      // A round that ends in the cycle of the clearing read is kept.
      if (read_strobe && register_index == REG_MAX_CYCLES) begin
        max_cycles <= round_end_q ? round_cycles_q : '0;
      end else if (round_end_q && round_cycles_q > max_cycles) begin
        max_cycles <= round_cycles_q;
      end
    end
  end

  // round buffer read window
  assign rbuf_read_request_next = (write_strobe && register_index == REG_RBUF_ADDR && !rbuf_read_request)
                               || (rbuf_read_request && !rbuf_read_done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbuf_read_request <= 1'b0;
      rbuf_read_row <= '0;
      rbuf_valid <= 1'b0;
      rbuf_data <= '0;
    end else begin
      if (write_strobe && register_index == REG_RBUF_ADDR && !rbuf_read_request) begin
        rbuf_read_row <= link_wdata[7:0];
        rbuf_read_request <= 1'b1;
        rbuf_valid <= 1'b0;
      end else if (rbuf_read_request && rbuf_read_done) begin
        rbuf_read_request <= 1'b0;
        rbuf_valid <= 1'b1;
        rbuf_data <= rbuf_read_data;
      end
    end
  end

endmodule
