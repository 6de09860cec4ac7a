module ufd_halo
  import ufd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic                         clear,
  input  logic                         start,
  input  logic [WINDOW-1:0][STAMP_W-1:0] stamps,
  input  logic [3:0][WINDOW-1:0][HALO_W-1:0] beats,
  input  logic [3:0][WINDOW-1:0][3:0]  edge_active,

  output logic [3:0][WINDOW-1:0][3:0][1:0] other_growth,
  output logic [1:0][WINDOW-1:0][3:0]  other_slotted,
  output logic [1:0][WINDOW-1:0][3:0][3:0] other_slot,
  output logic                         out_done,
  output logic                         in_done,
  output logic                         error,

  output logic                         n_o_valid,
  input  logic                         n_o_ready,
  output logic [HALO_W-1:0]            n_o_data,
  output logic [STAMP_W-1:0]           n_o_stamp,
  input  logic                         n_i_valid,
  output logic                         n_i_ready,
  input  logic [HALO_W-1:0]            n_i_data,
  input  logic [STAMP_W-1:0]           n_i_stamp,

  output logic                         e_o_valid,
  input  logic                         e_o_ready,
  output logic [HALO_W-1:0]            e_o_data,
  output logic [STAMP_W-1:0]           e_o_stamp,
  input  logic                         e_i_valid,
  output logic                         e_i_ready,
  input  logic [HALO_W-1:0]            e_i_data,
  input  logic [STAMP_W-1:0]           e_i_stamp,

  output logic                         s_o_valid,
  input  logic                         s_o_ready,
  output logic [HALO_W-1:0]            s_o_data,
  output logic [STAMP_W-1:0]           s_o_stamp,
  input  logic                         s_i_valid,
  output logic                         s_i_ready,
  input  logic [HALO_W-1:0]            s_i_data,
  input  logic [STAMP_W-1:0]           s_i_stamp,

  output logic                         w_o_valid,
  input  logic                         w_o_ready,
  output logic [HALO_W-1:0]            w_o_data,
  output logic [STAMP_W-1:0]           w_o_stamp,
  input  logic                         w_i_valid,
  output logic                         w_i_ready,
  input  logic [HALO_W-1:0]            w_i_data,
  input  logic [STAMP_W-1:0]           w_i_stamp
);

  // side index of the arrays, in the order of the merge mark beat
  localparam int SIDE_W = 0;
  localparam int SIDE_N = 1;
  localparam int SIDE_E = 2;
  localparam int SIDE_S = 3;

  logic [3:0]                          bank_out_done;
  logic [3:0]                          bank_in_done;
  logic [3:0]                          bank_error;

  // west and north banks face the tiles whose edges this tile owns
  ufd_halo_bank #(
    .OWNER                            (1'b1)
  ) u_bank_w (
    .clk                              (clk),
    .rst_n                            (rst_n),
    .clear                            (clear),
    .start                            (start),
    .stamps                           (stamps),
    .beats                            (beats[SIDE_W]),
    .edge_active                      (edge_active[SIDE_W]),
    .other_growth                     (other_growth[SIDE_W]),
    .other_slotted                    (other_slotted[0]),
    .other_slot                       (other_slot[0]),
    .out_done                         (bank_out_done[SIDE_W]),
    .in_done                          (bank_in_done[SIDE_W]),
    .error                            (bank_error[SIDE_W]),
    .o_valid                          (w_o_valid),
    .o_ready                          (w_o_ready),
    .o_data                           (w_o_data),
    .o_stamp                          (w_o_stamp),
    .i_valid                          (w_i_valid),
    .i_ready                          (w_i_ready),
    .i_data                           (w_i_data),
    .i_stamp                          (w_i_stamp)
  );

  ufd_halo_bank #(
    .OWNER                            (1'b1)
  ) u_bank_n (
    .clk                              (clk),
    .rst_n                            (rst_n),
    .clear                            (clear),
    .start                            (start),
    .stamps                           (stamps),
    .beats                            (beats[SIDE_N]),
    .edge_active                      (edge_active[SIDE_N]),
    .other_growth                     (other_growth[SIDE_N]),
    .other_slotted                    (other_slotted[1]),
    .other_slot                       (other_slot[1]),
    .out_done                         (bank_out_done[SIDE_N]),
    .in_done                          (bank_in_done[SIDE_N]),
    .error                            (bank_error[SIDE_N]),
    .o_valid                          (n_o_valid),
    .o_ready                          (n_o_ready),
    .o_data                           (n_o_data),
    .o_stamp                          (n_o_stamp),
    .i_valid                          (n_i_valid),
    .i_ready                          (n_i_ready),
    .i_data                           (n_i_data),
    .i_stamp                          (n_i_stamp)
  );

  // east and south banks need only the far halves, for the slot rule
  ufd_halo_bank #(
    .OWNER                            (1'b0)
  ) u_bank_e (
    .clk                              (clk),
    .rst_n                            (rst_n),
    .clear                            (clear),
    .start                            (start),
    .stamps                           (stamps),
    .beats                            (beats[SIDE_E]),
    .edge_active                      (edge_active[SIDE_E]),
    .other_growth                     (other_growth[SIDE_E]),
    .other_slotted                    (),
    .other_slot                       (),
    .out_done                         (bank_out_done[SIDE_E]),
    .in_done                          (bank_in_done[SIDE_E]),
    .error                            (bank_error[SIDE_E]),
    .o_valid                          (e_o_valid),
    .o_ready                          (e_o_ready),
    .o_data                           (e_o_data),
    .o_stamp                          (e_o_stamp),
    .i_valid                          (e_i_valid),
    .i_ready                          (e_i_ready),
    .i_data                           (e_i_data),
    .i_stamp                          (e_i_stamp)
  );

  ufd_halo_bank #(
    .OWNER                            (1'b0)
  ) u_bank_s (
    .clk                              (clk),
    .rst_n                            (rst_n),
    .clear                            (clear),
    .start                            (start),
    .stamps                           (stamps),
    .beats                            (beats[SIDE_S]),
    .edge_active                      (edge_active[SIDE_S]),
    .other_growth                     (other_growth[SIDE_S]),
    .other_slotted                    (),
    .other_slot                       (),
    .out_done                         (bank_out_done[SIDE_S]),
    .in_done                          (bank_in_done[SIDE_S]),
    .error                            (bank_error[SIDE_S]),
    .o_valid                          (s_o_valid),
    .o_ready                          (s_o_ready),
    .o_data                           (s_o_data),
    .o_stamp                          (s_o_stamp),
    .i_valid                          (s_i_valid),
    .i_ready                          (s_i_ready),
    .i_data                           (s_i_data),
    .i_stamp                          (s_i_stamp)
  );

  assign out_done = &bank_out_done;
  assign in_done = &bank_in_done;
  assign error = |bank_error;

endmodule
