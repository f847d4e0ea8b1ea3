# file: tb/bhs_clock_gate_checks.sv
# expect: u_word_gate.*clock gate enabled while the core domain is in reset
# the word gates of the beam fifos are judged against the core reset, as every gate was before revision B
s/domain = CHAN;/domain = CORE;/
