// Captured occasion parameters

module tpmi_est_table (
  input  logic              clk,
  input  logic              write,
  input  logic [3:0]        write_user,
  input  logic [10:0]       write_root,
  input  logic [10:0]       write_length,
  input  logic [23:0]       write_recip,
  input  logic [3:0]        write_ncs,
  input  logic              write_comb4,
  input  logic [3:0]        write_groups_m1,
  input  logic [7:0]        write_res_per_group,
  input  logic [23:0]       write_noise,
  input  logic [1:0]        write_coherence,
  input  logic [2:0]        write_carrier,
  input  logic [3:0]        run_user,
  output logic [10:0]       run_root,
  output logic [10:0]       run_length,
  output logic [23:0]       run_recip,
  output logic [3:0]        run_ncs,
  output logic              run_comb4,
  output logic [3:0]        run_groups_m1,
  output logic [7:0]        run_res_per_group,
  input  logic [3:0]        param_user,
  output logic [3:0]        param_groups_m1,
  output logic [1:0]        param_coherence,
  output logic [23:0]       param_noise,
  output logic [2:0]        param_carrier
);

  logic [10:0] root [16];
  logic [10:0] length [16];
  logic [23:0] recip [16];
  logic [3:0]  ncs [16];
  logic        comb4 [16];
  logic [3:0]  groups_m1 [16];
  logic [7:0]  res_per_group [16];
  logic [23:0] noise [16];
  logic [1:0]  coherence [16];
  logic [2:0]  carrier [16];

  // capture one user's shape at its opening sop
  for (genvar user = 0; user < 16; user++) begin : g_entry
    always_ff @(posedge clk) begin
      if (write && write_user == 4'(user)) begin
        root[user] <= write_root;
        length[user] <= write_length;
        recip[user] <= write_recip;
        ncs[user] <= write_ncs;
        comb4[user] <= write_comb4;
        groups_m1[user] <= write_groups_m1;
        res_per_group[user] <= write_res_per_group;
        noise[user] <= write_noise;
        coherence[user] <= write_coherence;
        carrier[user] <= write_carrier;
      end
    end
  end

  // read the run's parameters
  assign run_root = root[run_user];
  assign run_length = length[run_user];
  assign run_recip = recip[run_user];
  assign run_ncs = ncs[run_user];
  assign run_comb4 = comb4[run_user];
  assign run_groups_m1 = groups_m1[run_user];
  assign run_res_per_group = res_per_group[run_user];

  // read the scheduler's user
  assign param_groups_m1 = groups_m1[param_user];
  assign param_coherence = coherence[param_user];
  assign param_noise = noise[param_user];
  assign param_carrier = carrier[param_user];

endmodule
