// Release 3.0's input stage with the symmetric clamp applied at its sample outputs.
module clamp_reference (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [1:0]  in_channel,
  input  logic        in_shot_start,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        ph_valid,
  input  logic [1:0]  ph_channel,
  input  logic [11:0] ph_i,
  input  logic [11:0] ph_q,
  output logic        sample_valid,
  output logic [1:0]  sample_channel,
  output logic        sample_shot_start,
  input  logic [4:0]  shift,
  input  logic        flag_adv,
  input  logic [1:0]  flag_channel,
  input  logic        flag_shot_start,
  input  logic        flag_in_gate,
  input  logic        flag_gate_first,
  input  logic        flag_gate_last,
  output logic        bc_adv,
  output logic [1:0]  bc_channel,
  output logic [15:0] bc_sample,
  output logic        bc_shot_start,
  output logic        bc_in_gate,
  output logic        bc_gate_first,
  output logic        bc_gate_last
);

  logic [15:0] released_sample;

  lca_input_released u_stage (
    .clk               (clk),
    .rst               (rst),
    .in_valid          (in_valid),
    .in_channel        (in_channel),
    .in_shot_start     (in_shot_start),
    .in_i              (in_i),
    .in_q              (in_q),
    .ph_valid          (ph_valid),
    .ph_channel        (ph_channel),
    .ph_i              (ph_i),
    .ph_q              (ph_q),
    .sample_valid      (sample_valid),
    .sample_channel    (sample_channel),
    .sample_shot_start (sample_shot_start),
    .shift             (shift),
    .flag_adv          (flag_adv),
    .flag_channel      (flag_channel),
    .flag_shot_start   (flag_shot_start),
    .flag_in_gate      (flag_in_gate),
    .flag_gate_first   (flag_gate_first),
    .flag_gate_last    (flag_gate_last),
    .bc_adv            (bc_adv),
    .bc_channel        (bc_channel),
    .bc_sample         (released_sample),
    .bc_shot_start     (bc_shot_start),
    .bc_in_gate        (bc_in_gate),
    .bc_gate_first     (bc_gate_first),
    .bc_gate_last      (bc_gate_last)
  );

  assign bc_sample[7:0] = released_sample[7:0] == 8'h80 ? 8'h81 : released_sample[7:0];
  assign bc_sample[15:8] = released_sample[15:8] == 8'h80 ? 8'h81 : released_sample[15:8];

endmodule

// Release 3.1's input stage under the same instance name, so that both sides' registers match.
module clamp_implementation (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [1:0]  in_channel,
  input  logic        in_shot_start,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        ph_valid,
  input  logic [1:0]  ph_channel,
  input  logic [11:0] ph_i,
  input  logic [11:0] ph_q,
  output logic        sample_valid,
  output logic [1:0]  sample_channel,
  output logic        sample_shot_start,
  input  logic [4:0]  shift,
  input  logic        flag_adv,
  input  logic [1:0]  flag_channel,
  input  logic        flag_shot_start,
  input  logic        flag_in_gate,
  input  logic        flag_gate_first,
  input  logic        flag_gate_last,
  output logic        bc_adv,
  output logic [1:0]  bc_channel,
  output logic [15:0] bc_sample,
  output logic        bc_shot_start,
  output logic        bc_in_gate,
  output logic        bc_gate_first,
  output logic        bc_gate_last
);

  lca_input u_stage (.*);

endmodule
