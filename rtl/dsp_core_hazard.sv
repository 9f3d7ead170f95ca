// Hazard detection and forward selection

module dsp_core_hazard (
  input  logic [3:0] rs1,
  input  logic [3:0] rs2,
  input  logic       uses_rs1,
  input  logic       uses_rs2,
  input  logic       mac_read,
  input  logic       lane,
  input  logic       counter_read,
  input  logic       ex_valid,
  input  logic [3:0] ex_rd,
  input  logic       ex_rd_write,
  input  logic       ex_late_result,
  input  logic       ex_acc_write,
  input  logic       ex_acc_all,
  input  logic       ex_lane,
  input  logic       mem_valid,
  input  logic [3:0] mem_rd,
  input  logic       mem_rd_write,
  input  logic       mem_load,
  input  logic       wb_valid,
  output logic       stall,
  output logic [1:0] select_a,
  output logic [1:0] select_b
);

  logic ex_match_a;
  logic ex_match_b;
  logic mem_match_a;
  logic mem_match_b;
  logic value_late;
  logic acc_conflict;
  logic counter_wait;

  // compare sources with the destinations in EX and MEM
  assign ex_match_a  = uses_rs1 & ex_valid & ex_rd_write & (ex_rd == rs1);
  assign ex_match_b  = uses_rs2 & ex_valid & ex_rd_write & (ex_rd == rs2);
  assign mem_match_a = uses_rs1 & mem_valid & mem_rd_write & (mem_rd == rs1);
  assign mem_match_b = uses_rs2 & mem_valid & mem_rd_write & (mem_rd == rs2);

  // Loads are final only in WB and products only in MEM/WB, so their
  // consumers wait and pick the value up later instead of forwarding.
  assign value_late = ((ex_match_a | ex_match_b) & ex_late_result) | ((mem_match_a | mem_match_b) & mem_load);

  // an accumulator read right after a write of that lane waits one cycle
  assign acc_conflict = mac_read & ex_valid & ex_acc_write & (ex_acc_all | (ex_lane == lane));

  // minstret counts a retirement one cycle after WB, so it is accessed
  // once every older instruction has left WB
  assign counter_wait = counter_read & (ex_valid | mem_valid | wb_valid);

  assign stall = value_late | acc_conflict | counter_wait;

  // forward from the nearest older result, [0] EX/MEM, [1] MEM/WB
  assign select_a = {~ex_match_a & mem_match_a, ex_match_a};
  assign select_b = {~ex_match_b & mem_match_b, ex_match_b};

endmodule
