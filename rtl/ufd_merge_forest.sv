module ufd_merge_forest
  import ufd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          clear,
  input  logic                          record,
  input  logic                          reg_valid,
  input  logic [2:0]                    reg_tile,
  input  logic [SLOTS-1:0]              reg_slotted,
  input  logic [SLOTS-1:0]              reg_parity,
  input  logic [SLOTS-1:0]              reg_bflag,

  input  logic                          edge_valid,
  input  logic [SLOT_W-1:0]             edge_a,
  input  logic [SLOT_W-1:0]             edge_b,
  input  logic [5:0]                    edge_tag,
  output logic                          edge_room,
  output logic                          building,

  input  logic                          start,
  input  logic [TABLE_SIZE-1:0]         cluster_root,
  input  logic [TABLE_SIZE-1:0]         cluster_parity,
  input  logic [TABLE_SIZE-1:0]         cluster_bflag,
  input  logic [TABLE_SIZE-1:0]         member,
  output logic                          probe_valid,
  output logic [SLOT_W-1:0]             probe_root,

  output logic                          mark_valid,
  output logic [2:0]                    mark_child_tile,
  output logic [2:0]                    mark_parent_tile,
  output logic [5:0]                    mark_tag,
  output logic                          done
);

  localparam int FIFO_DEPTH = 4;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_OPEN_TREES,
    PHASE_BOUNDARY_TREES,
    PHASE_WALK,
    PHASE_EMIT,
    PHASE_DONE
  } phase_t;

  // per slot: own parity with the root toggle, own boundary flag, tree edge toward the parent
  logic [TABLE_SIZE-1:0]    token;
  logic [TABLE_SIZE-1:0]    own_bflag;
  logic [TABLE_SIZE-1:0]    has_up;
  logic [SLOT_W-1:0]        up [TABLE_SIZE];
  logic [5:0]               tag [TABLE_SIZE];
  logic [TABLE_SIZE-1:0]    mark;

  logic [SLOT_W-1:0]        fifo_a [FIFO_DEPTH];
  logic [SLOT_W-1:0]        fifo_b [FIFO_DEPTH];
  logic [5:0]               fifo_tag [FIFO_DEPTH];
  logic [2:0]               fifo_count;
  logic [1:0]               fifo_head;
  logic [1:0]               fifo_tail;
  logic                     fifo_pop;

  logic                     rerooting;
  logic [SLOT_W-1:0]        cursor;
  logic [SLOT_W-1:0]        previous;
  logic [5:0]               previous_tag;
  logic [SLOT_W-1:0]        head_a;
  logic [SLOT_W-1:0]        head_b;
  logic [5:0]               head_tag;

  logic                     write_valid;
  logic [SLOT_W-1:0]        write_index;
  logic [SLOT_W-1:0]        write_up;
  logic [5:0]               write_tag;

  logic [SLOT_W-1:0]        cursor_up;
  logic [5:0]               cursor_tag;
  logic                     cursor_has_up;
  logic                     cursor_token;
  logic                     climbing;
  logic                     meeting;

  phase_t                   phase;
  logic                     walking;
  logic                     probing;
  logic                     emitting;
  logic [TABLE_SIZE-1:0]    pick_source;
  logic [TABLE_SIZE-1:0]    pick_below;
  logic [TABLE_SIZE-1:0]    pick_onehot;
  logic [SLOT_W-1:0]        pick_index;
  logic                     pick_any;
  logic [TABLE_SIZE-1:0]    flagged_members;
  logic [TABLE_SIZE-1:0]    flagged_below;
  logic [TABLE_SIZE-1:0]    tree_root_onehot;
  logic [TABLE_SIZE-1:0]    cursor_onehot;

  // accepted unions of the final pass wait here while a tree is rerooted
  assign edge_room = ({1'b0, fifo_count} + 4'd2) < 4'(FIFO_DEPTH);
  assign head_a = fifo_a[fifo_head];
  assign head_b = fifo_b[fifo_head];
  assign head_tag = fifo_tag[fifo_head];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      fifo_count <= '0;
      fifo_head <= '0;
      fifo_tail <= '0;
    end else begin
      fifo_count <= fifo_count + {2'd0, record && edge_valid} - {2'd0, fifo_pop};
      if (record && edge_valid) begin
        fifo_tail <= fifo_tail + 1'b1;
      end
      if (fifo_pop) begin
        fifo_head <= fifo_head + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record && edge_valid) begin
      fifo_a[fifo_tail] <= edge_a;
      fifo_b[fifo_tail] <= edge_b;
      fifo_tag[fifo_tail] <= edge_tag;
    end
  end

  // forest build: hang b below a, else a below b, else reroot b's tree at b first
  assign cursor_up = up[cursor];
  assign cursor_tag = tag[cursor];
  assign cursor_has_up = has_up[cursor];
  assign cursor_token = |(token & cursor_onehot);
  assign fifo_pop = !rerooting && (fifo_count != '0);

  always_comb begin
    write_valid = 1'b0;
    write_index = head_b;
    write_up = head_a;
    write_tag = head_tag;
    if (rerooting) begin
      write_valid = 1'b1;
      write_index = cursor;
      write_up = previous;
      write_tag = previous_tag;
    end else if (fifo_count != '0) begin
      if (!has_up[head_b]) begin
        write_valid = 1'b1;
      end else if (!has_up[head_a]) begin
        write_valid = 1'b1;
        write_index = head_a;
        write_up = head_b;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      rerooting <= 1'b0;
    end else if (rerooting) begin
      rerooting <= cursor_has_up;
    end else begin
      rerooting <= (fifo_count != '0) && has_up[head_b] && has_up[head_a];
    end
  end

  // the reroot walk turns each edge on the path from b to its old root around
  always_ff @(posedge clk) begin
    if (rerooting) begin
      cursor <= cursor_up;
      previous <= cursor;
      previous_tag <= cursor_tag;
    end else if (fifo_count != '0) begin
      cursor <= head_b;
      previous <= head_a;
      previous_tag <= head_tag;
    end else if (climbing) begin
      cursor <= cursor_up;
    end else if ((phase == PHASE_WALK) && pick_any && !meeting) begin
      cursor <= pick_index;
    end else if ((phase == PHASE_EMIT) && pick_any) begin
      cursor <= pick_index;
    end
  end

  assign building = rerooting || (fifo_count != '0);

  always_ff @(posedge clk) begin
    for (int e = 0; e < TABLE_SIZE; e++) begin
      if (!rst_n || clear) begin
        has_up[e] <= 1'b0;
      end else if (write_valid && (write_index == SLOT_W'(e))) begin
        has_up[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < TABLE_SIZE; e++) begin
      if (write_valid && (write_index == SLOT_W'(e))) begin
        up[e] <= write_up;
        tag[e] <= write_tag;
      end
    end
  end

  // lowest set entry of the vector that the phase scans
  always_comb begin
    pick_source = '0;
    case (phase)
      PHASE_BOUNDARY_TREES: begin
        pick_source = mark;
      end
      PHASE_WALK: begin
        pick_source = token & has_up;
      end
      PHASE_EMIT: begin
        pick_source = mark;
      end
      default: begin
        pick_source = '0;
      end
    endcase
  end

  // lowest entry first, the set bits below each entry come from a prefix OR in seven levels
  always_comb begin
    pick_below = {pick_source[TABLE_SIZE-2:0], 1'b0};
    for (int step = 1; step < TABLE_SIZE; step = 2 * step) begin
      pick_below = pick_below | (pick_below << step);
    end
  end

  assign pick_onehot = pick_source & ~pick_below;
  assign pick_any = (pick_source != '0);

  always_comb begin
    pick_index = '0;
    for (int e = 0; e < TABLE_SIZE; e++) begin
      if (pick_onehot[e]) begin
        pick_index = pick_index | SLOT_W'(e);
      end
    end
  end

  // the root of a boundary tree is its smallest slot with its own boundary flag
  assign flagged_members = member & own_bflag;

  always_comb begin
    flagged_below = {flagged_members[TABLE_SIZE-2:0], 1'b0};
    for (int step = 1; step < TABLE_SIZE; step = 2 * step) begin
      flagged_below = flagged_below | (flagged_below << step);
    end
  end

  assign tree_root_onehot = flagged_members & ~flagged_below;

  always_comb begin
    for (int e = 0; e < TABLE_SIZE; e++) begin
      cursor_onehot[e] = (cursor == SLOT_W'(e));
    end
  end

  // A walk that reaches a slot still waiting for its own walk stops there and
  // clears that slot, since the two walks would flip the same edges above it.
  // No walk starts in that cycle, so a start never takes the slot's token.
  assign climbing = walking && cursor_has_up && !cursor_token;
  assign meeting = walking && cursor_has_up && cursor_token;

  // post-pass phases: toggle odd tree roots, walk every odd slot to its root, send the marks
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      phase <= PHASE_IDLE;
      walking <= 1'b0;
      probing <= 1'b0;
      emitting <= 1'b0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_OPEN_TREES;
          end
        end
        PHASE_OPEN_TREES: begin
          phase <= PHASE_BOUNDARY_TREES;
        end
        PHASE_BOUNDARY_TREES: begin
          probing <= pick_any;
          if (!pick_any && !probing) begin
            phase <= PHASE_WALK;
          end
        end
        PHASE_WALK: begin
          walking <= climbing || (pick_any && !meeting);
          if (!climbing && !pick_any) begin
            phase <= PHASE_EMIT;
          end
        end
        PHASE_EMIT: begin
          emitting <= pick_any;
          if (!pick_any && !emitting) begin
            phase <= PHASE_DONE;
          end
        end
        default: begin
          phase <= PHASE_DONE;
        end
      endcase
    end
  end

  assign probe_valid = (phase == PHASE_BOUNDARY_TREES) && pick_any;
  assign probe_root = pick_index;

  always_ff @(posedge clk) begin
    for (int e = 0; e < TABLE_SIZE; e++) begin
      if (reg_valid && (reg_tile == 3'(e / SLOTS))) begin
        token[e] <= reg_slotted[e % SLOTS] && reg_parity[e % SLOTS];
        own_bflag[e] <= reg_slotted[e % SLOTS] && reg_bflag[e % SLOTS];
      end else if ((phase == PHASE_OPEN_TREES) && cluster_root[e] && cluster_parity[e] && !cluster_bflag[e]) begin
        token[e] <= !token[e];
      end else if ((phase == PHASE_BOUNDARY_TREES) && probing && tree_root_onehot[e]) begin
        token[e] <= !token[e];
      end else if ((phase == PHASE_WALK) && meeting && cursor_onehot[e]) begin
        token[e] <= 1'b0;
      end else if ((phase == PHASE_WALK) && !climbing && !meeting && pick_onehot[e]) begin
        token[e] <= 1'b0;
      end
    end
  end

  // mark first lists the odd boundary trees still to toggle, then the marked tree edges
  always_ff @(posedge clk) begin
    for (int e = 0; e < TABLE_SIZE; e++) begin
      if (!rst_n || clear) begin
        mark[e] <= 1'b0;
      end else if ((phase == PHASE_OPEN_TREES) && cluster_root[e] && cluster_parity[e] && cluster_bflag[e]) begin
        mark[e] <= 1'b1;
      end else if ((phase == PHASE_BOUNDARY_TREES) && pick_onehot[e]) begin
        mark[e] <= 1'b0;
      end else if ((phase == PHASE_WALK) && climbing && cursor_onehot[e]) begin
        mark[e] <= !mark[e];
      end else if ((phase == PHASE_EMIT) && pick_onehot[e]) begin
        mark[e] <= 1'b0;
      end
    end
  end

  assign mark_valid = emitting;
  assign mark_child_tile = cursor[SLOT_W-1:SLOT_W-3];
  assign mark_parent_tile = cursor_up[SLOT_W-1:SLOT_W-3];
  assign mark_tag = cursor_tag;
  assign done = (phase == PHASE_DONE);

endmodule
