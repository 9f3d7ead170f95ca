// Data-memory bank arbiter

module kdsp_dmem_arbiter (
  input  logic writeback,
  input  logic reserved,
  input  logic clear_write,
  input  logic hold,
  input  logic core_hit,
  input  logic core_full_write,
  input  logic held_hit,
  input  logic held_full_write,
  input  logic east_hit,
  input  logic west_hit,
  input  logic host_hit,
  input  logic host_force,
  input  logic host_write,
  input  logic scrub_hit,
  input  logic scrub_force,
  input  logic scrub_write,
  output logic core_grant,
  output logic held_grant,
  output logic east_grant,
  output logic west_grant,
  output logic host_grant,
  output logic scrub_grant,
  output logic enable,
  output logic write
);

  logic busy;
  logic open_bank;
  logic core_wins;
  logic held_wins;
  logic east_wins;
  logic streams_idle;
  logic any_other;
  logic early_write;
  logic write_with_core;
  logic write_without_core;

  // Keep the bank for a write-back, its reservation and a clear
  assign busy = writeback | reserved | clear_write | hold;

  // Let an aged host or scrubber go ahead of the core and the streams
  assign open_bank = ~busy & ~host_force & ~scrub_force;

  // Decide core against east stream.
  // This cone is kept separate because a later stepping reverses it with spare cells.
  // A held core request and a new one never come together, because the new one is ignored while a request is held.
  assign core_wins = core_hit;
  assign held_wins = held_hit;
  assign east_wins = east_hit & ~core_hit & ~held_hit;

  // Grant in priority order
  assign core_grant   = open_bank & core_wins;
  assign held_grant   = open_bank & held_wins;
  assign east_grant   = open_bank & east_wins;
  assign west_grant   = open_bank & west_hit & ~core_hit & ~held_hit & ~east_hit;
  assign streams_idle = ~core_hit & ~held_hit & ~east_hit & ~west_hit;
  assign host_grant   = ~busy & host_hit & (host_force | streams_idle);
  assign scrub_grant  = ~busy & scrub_hit & (scrub_force | streams_idle);

  // Drive the bank.
  // The core hit arrives last from the request voter, so it only selects between two
  // enables prepared without it, which keeps A_MEN and A_WEN one multiplexer behind the vote.
  // The held request comes from registers and is prepared with the others.
  assign any_other = held_hit | east_hit | west_hit | host_hit | scrub_hit;
  assign enable    = writeback | clear_write | (~busy & (core_hit | any_other));

  assign early_write = writeback | clear_write;

  assign write_with_core = early_write
                         | (open_bank & core_full_write)
                         | (~busy & host_force & host_write)
                         | (~busy & scrub_force & scrub_write);

  assign write_without_core = early_write
                            | (open_bank & held_hit & held_full_write)
                            | (open_bank & west_hit & ~held_hit & ~east_hit)
                            | (~busy & host_hit & (host_force | (~held_hit & ~east_hit & ~west_hit)) & host_write)
                            | (~busy & scrub_hit & (scrub_force | (~held_hit & ~east_hit & ~west_hit)) & scrub_write);

  assign write = core_hit ? write_with_core : write_without_core;

endmodule
