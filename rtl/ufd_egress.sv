module ufd_egress
  import ufd_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               bist_hold,
  input  logic                               scan_en,

  input  logic [NUM_TILES-1:0]               tile_cor_valid,
  output logic [NUM_TILES-1:0]               tile_cor_ready,
  input  logic [NUM_TILES-1:0][31:0]         tile_cor_data,
  input  logic [NUM_TILES-1:0][3:0]          tile_cor_east,
  input  logic [NUM_TILES-1:0][15:0]         tile_cor_time,

  input  logic                               commit_request,
  input  logic [NUM_TILES-1:0]               commit_tiles,
  input  logic                               commit_filled,
  input  logic [STAMP_W-1:0]                 commit_stamp,
  input  logic                               commit_overflow,
  input  logic                               commit_limit,
  input  logic                               commit_flush,
  input  logic [7:0]                         commit_iterations,
  input  logic                               commit_late,
  output logic                               commit_header,
  output logic                               commit_done,

  output logic                               log_room,
  output logic                               log_empty,

  output logic                               clog_ce,
  output logic                               clog_we,
  output logic [7:0]                         clog_addr,
  output logic [BEAT_W-1:0]                  clog_wdata,
  input  logic [BEAT_W-1:0]                  clog_rdata,
  output logic                               clog_on,

  output logic                               cor_valid,
  input  logic                               cor_ready,
  output logic [BEAT_W-1:0]                  cor_data,
  output logic                               cor_last
);

  localparam int FIFO_DEPTH = 3;
  localparam int RECORDS = 64;

  typedef enum logic [2:0] {
    WRITE_IDLE,
    WRITE_GATHER,
    WRITE_EDGES_LOW,
    WRITE_EDGES_HIGH,
    WRITE_CARRIES,
    WRITE_HEADER
  } write_state_t;

  write_state_t              write_state;
  logic [NUM_TILES-1:0]      beat_valid;
  logic [31:0]               beat_data [NUM_TILES];
  logic [3:0]                beat_east [NUM_TILES];
  logic [15:0]               beat_time [NUM_TILES];
  logic [NUM_TILES-1:0]      expected;
  logic                      gathered;
  logic [BEAT_W-1:0]         write_row;
  logic [BEAT_W-1:0]         edges_low;
  logic [BEAT_W-1:0]         edges_high;
  logic [BEAT_W-1:0]         carries;
  logic [BEAT_W-1:0]         header;
  logic [MESH_ROWS-1:0]      east;
  logic                      write_now;
  logic [1:0]                write_beat;
  logic [6:0]                write_record;
  logic [6:0]                stored;
  logic [8:0]                read_row;
  logic                      read_issue;
  logic                      read_inflight;
  logic                      read_last;
  logic [1:0]                occupancy;
  logic                      pop;
  logic [BEAT_W-1:0]         fifo_data [FIFO_DEPTH];
  logic [FIFO_DEPTH-1:0]     fifo_last;
  logic [1:0]                fill_index;
  logic                      queue_on;
  logic                      queue_clk;

  // one correction beat per tile and step, held until the record is written
  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_TILES; k++) begin
      if (!rst_n || commit_done) begin
        beat_valid[k] <= 1'b0;
      end else if (tile_cor_valid[k] && tile_cor_ready[k]) begin
        beat_valid[k] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < NUM_TILES; k++) begin
      if (tile_cor_valid[k] && tile_cor_ready[k]) begin
        beat_data[k] <= tile_cor_data[k];
        beat_east[k] <= tile_cor_east[k];
        beat_time[k] <= tile_cor_time[k];
      end
    end
  end

  assign tile_cor_ready = ~beat_valid;

  // record rows from the held beats
  always_comb begin
    edges_low = '0;
    edges_high = '0;
    carries = '0;
    east = '0;
    for (int k = 0; k < NUM_TILES; k++) begin
      if (expected[k]) begin
        if (k < 4) begin
          edges_low[32 * k +: 32] = beat_data[k];
        end else begin
          edges_high[32 * (k - 4) +: 32] = beat_data[k];
        end
        carries[16 * k +: 16] = beat_time[k];
        east[4 * (k % 2) +: 4] = east[4 * (k % 2) +: 4] | beat_east[k];
      end
    end
  end

  always_comb begin
    header = '0;
    header[7:0] = commit_stamp;
    header[8] = commit_overflow;
    header[9] = commit_late;
    header[10] = commit_limit;
    header[11] = commit_flush;
    header[19:12] = east;
    header[27:20] = commit_iterations;
  end

  // commit sequence
  assign gathered = ((beat_valid & expected) == expected);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_state <= WRITE_IDLE;
    end else begin
      case (write_state)
        WRITE_IDLE: begin
          if (commit_request) begin
            write_state <= WRITE_GATHER;
          end
        end
        WRITE_GATHER: begin
          if (gathered && commit_filled) begin
            write_state <= WRITE_EDGES_LOW;
          end else if (gathered) begin
            write_state <= WRITE_IDLE;
          end
        end
        WRITE_EDGES_LOW: begin
          write_state <= WRITE_EDGES_HIGH;
        end
        WRITE_EDGES_HIGH: begin
          write_state <= WRITE_CARRIES;
        end
        WRITE_CARRIES: begin
          write_state <= WRITE_HEADER;
        end
        WRITE_HEADER: begin
          write_state <= WRITE_IDLE;
        end
        default: begin
          write_state <= WRITE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (commit_request) begin
      expected <= commit_tiles;
    end
  end

  // rows go to the log straight from the held beats, header last
  always_comb begin
    case (write_state)
      WRITE_EDGES_LOW: begin
        write_row = edges_low;
      end
      WRITE_EDGES_HIGH: begin
        write_row = edges_high;
      end
      WRITE_CARRIES: begin
        write_row = carries;
      end
      default: begin
        write_row = header;
      end
    endcase
  end

  assign write_now = (write_state == WRITE_EDGES_LOW)
                  || (write_state == WRITE_EDGES_HIGH)
                  || (write_state == WRITE_CARRIES)
                  || (write_state == WRITE_HEADER);

  always_comb begin
    case (write_state)
      WRITE_EDGES_LOW: begin
        write_beat = 2'd1;
      end
      WRITE_EDGES_HIGH: begin
        write_beat = 2'd2;
      end
      WRITE_CARRIES: begin
        write_beat = 2'd3;
      end
      default: begin
        write_beat = 2'd0;
      end
    endcase
  end

  assign commit_header = (write_state == WRITE_HEADER);
  assign commit_done = (write_state == WRITE_HEADER) || ((write_state == WRITE_GATHER) && gathered && !commit_filled);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_record <= '0;
    end else if (write_state == WRITE_HEADER) begin
      write_record <= write_record + 1'b1;
    end
  end

  // stored records, freed when their last row is read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= '0;
    end else begin
      stored <= stored + {6'd0, write_state == WRITE_HEADER} - {6'd0, read_issue && (read_row[1:0] == 2'd3)};
    end
  end

  assign log_room = (stored != 7'(RECORDS));
  assign log_empty = (stored == '0) && (occupancy == '0) && !read_inflight;

  // log reads, three entries cover the read latency at one beat per cycle
  assign read_issue = !write_now
                   && !bist_hold
                   && (read_row != {write_record, 2'd0})
                   && ({1'b0, occupancy} + {2'd0, read_inflight} < 3'(FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_row <= '0;
      read_inflight <= 1'b0;
    end else begin
      read_inflight <= read_issue;
      if (read_issue) begin
        read_row <= read_row + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      read_last <= (read_row[1:0] == 2'd3);
    end
  end

  // correction log clock enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clog_on <= 1'b1;
    end else begin
      clog_on <= (write_state != WRITE_IDLE) || (read_row != {write_record, 2'd0}) || bist_hold;
    end
  end

  assign clog_ce = write_now || read_issue;
  assign clog_we = write_now;
  assign clog_addr = write_now ? {write_record[5:0], write_beat} : read_row[7:0];
  assign clog_wdata = write_row;

  // output queue, entry 0 drives the port
  assign pop = cor_valid && cor_ready;
  assign fill_index = occupancy - {1'b0, pop};

  // output queue clock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_on <= 1'b1;
    end else begin
      queue_on <= read_issue || read_inflight || (occupancy != '0);
    end
  end

  ufd_clock_gate u_queue_gate (
    .clk(clk),
    .enable(queue_on),
    .scan_enable(scan_en),
    .gated_clk(queue_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
    end else begin
      occupancy <= fill_index + {1'b0, read_inflight};
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      if (read_inflight && (fill_index == 2'(i))) begin
        fifo_data[i] <= clog_rdata;
      end else if (pop && (i < FIFO_DEPTH - 1)) begin
        fifo_data[i] <= fifo_data[i + 1];
      end
    end
  end

  // cor_last is a control output, so its queue resets. It stays on clk, because
  // a reset gives the gate no notice and cor_last must fall at its first edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_last <= '0;
    end else begin
      for (int i = 0; i < FIFO_DEPTH; i++) begin
        if (read_inflight && (fill_index == 2'(i))) begin
          fifo_last[i] <= read_last;
        end else if (pop && (i < FIFO_DEPTH - 1)) begin
          fifo_last[i] <= fifo_last[i + 1];
        end
      end
    end
  end

  assign cor_valid = (occupancy != '0);
  assign cor_data = fifo_data[0];
  assign cor_last = fifo_last[0];

endmodule
