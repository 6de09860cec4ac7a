module ufd_merge_table
  import ufd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  input  logic                          clear,
  input  logic                          reg_valid,
  input  logic [2:0]                    reg_tile,
  input  logic [SLOTS-1:0]              reg_slotted,
  input  logic [SLOTS-1:0]              reg_parity,
  input  logic [SLOTS-1:0]              reg_bflag,

  input  logic                          union_valid,
  input  logic [SLOT_W-1:0]             union_a,
  input  logic [SLOT_W-1:0]             union_b,
  input  logic [5:0]                    union_tag,

  input  logic                          probe_valid,
  input  logic [SLOT_W-1:0]             probe_root,

  output logic                          busy,
  output logic                          error,
  output logic                          edge_valid,
  output logic [SLOT_W-1:0]             edge_a,
  output logic [SLOT_W-1:0]             edge_b,
  output logic [5:0]                    edge_tag,

  output logic [TABLE_SIZE-1:0]         odd,
  output logic [TABLE_SIZE-1:0]         cluster_root,
  output logic [TABLE_SIZE-1:0]         cluster_parity,
  output logic [TABLE_SIZE-1:0]         cluster_bflag,
  output logic [TABLE_SIZE-1:0]         member
);

  logic [TABLE_SIZE-1:0]    registered;
  logic [SLOT_W-1:0]        root [TABLE_SIZE];
  logic [TABLE_SIZE-1:0]    parity;
  logic [TABLE_SIZE-1:0]    bflag;

  logic                     read_valid;
  logic [SLOT_W-1:0]        read_a;
  logic [SLOT_W-1:0]        read_b;
  logic [5:0]               read_tag;

  logic                     update_valid;
  logic                     update_accept;
  logic [SLOT_W-1:0]        update_root_a;
  logic [SLOT_W-1:0]        update_root_b;
  logic [SLOT_W-1:0]        update_merged_root;
  logic                     update_merged_parity;
  logic                     update_merged_bflag;
  logic [SLOT_W-1:0]        update_a;
  logic [SLOT_W-1:0]        update_b;
  logic [5:0]               update_tag;

  logic [SLOT_W-1:0]        table_root_a;
  logic [SLOT_W-1:0]        table_root_b;
  logic [SLOT_W-1:0]        root_a;
  logic [SLOT_W-1:0]        root_b;
  logic                     parity_a;
  logic                     parity_b;
  logic                     bflag_a;
  logic                     bflag_b;
  logic                     bypass;
  logic                     bypass_a;
  logic                     bypass_b;
  logic                     accept;
  logic [TABLE_SIZE-1:0]    joined;

  // read stage register, loaded by the select stage
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= union_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (union_valid) begin
      read_a <= union_a;
      read_b <= union_b;
      read_tag <= union_tag;
    end
  end

  // read both ends, then bypass from an accepted union in the update stage
  assign table_root_a = root[read_a];
  assign table_root_b = root[read_b];
  assign bypass = update_valid && update_accept;
  assign bypass_a = bypass && ((table_root_a == update_root_a) || (table_root_a == update_root_b));
  assign bypass_b = bypass && ((table_root_b == update_root_a) || (table_root_b == update_root_b));

  always_comb begin
    root_a = table_root_a;
    parity_a = parity[read_a];
    bflag_a = bflag[read_a];
    if (bypass_a) begin
      root_a = update_merged_root;
      parity_a = update_merged_parity;
      bflag_a = update_merged_bflag;
    end
    root_b = table_root_b;
    parity_b = parity[read_b];
    bflag_b = bflag[read_b];
    if (bypass_b) begin
      root_b = update_merged_root;
      parity_b = update_merged_parity;
      bflag_b = update_merged_bflag;
    end
  end

  assign accept = (root_a != root_b);

  // update stage register
  // Between unions a probe borrows root_a to list the members of one cluster.
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      update_valid <= 1'b0;
      update_accept <= 1'b0;
    end else begin
      update_valid <= read_valid;
      update_accept <= read_valid && accept;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      update_root_a <= root_a;
      update_root_b <= root_b;
      update_merged_root <= (root_a < root_b) ? root_a : root_b;
      update_merged_parity <= parity_a ^ parity_b;
      update_merged_bflag <= bflag_a | bflag_b;
      update_a <= read_a;
      update_b <= read_b;
      update_tag <= read_tag;
    end else if (probe_valid) begin
      update_root_a <= probe_root;
    end
  end

  // every entry of the two joined clusters takes the merged state
  always_comb begin
    for (int e = 0; e < TABLE_SIZE; e++) begin
      joined[e] = registered[e] && ((root[e] == update_root_a) || (root[e] == update_root_b));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < TABLE_SIZE; e++) begin
      if (reg_valid && (reg_tile == 3'(e / SLOTS))) begin
        root[e] <= SLOT_W'(e);
        parity[e] <= reg_parity[e % SLOTS];
        bflag[e] <= reg_bflag[e % SLOTS];
      end else if (update_accept && joined[e]) begin
        root[e] <= update_merged_root;
        parity[e] <= update_merged_parity;
        bflag[e] <= update_merged_bflag;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < TABLE_SIZE; e++) begin
      if (!rst_n || clear) begin
        registered[e] <= 1'b0;
      end else if (reg_valid && (reg_tile == 3'(e / SLOTS))) begin
        registered[e] <= reg_slotted[e % SLOTS];
      end
    end
  end

  assign busy = read_valid || update_valid;
  assign error = read_valid && !(registered[read_a] && registered[read_b]);

  assign edge_valid = update_accept;
  assign edge_a = update_a;
  assign edge_b = update_b;
  assign edge_tag = update_tag;

  // cluster state seen by the answers and the forest
  always_comb begin
    for (int e = 0; e < TABLE_SIZE; e++) begin
      odd[e] = registered[e] && parity[e] && !bflag[e];
      cluster_root[e] = registered[e] && (root[e] == SLOT_W'(e));
      cluster_parity[e] = parity[e];
      cluster_bflag[e] = bflag[e];
      member[e] = registered[e] && (root[e] == update_root_a);
    end
  end

endmodule
