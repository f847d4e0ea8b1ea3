# file: rtl/bhs_context_engine.sv
# expect: hop_save_pending set
# the engine acknowledges every save eight cycles after port 0 writes it, so a hop's marker can meet it unwritten
/logic \[LANES-1:0\] save_issued;/a\
  logic [7:0][LANES-1:0] save_late;
/save_done <= '0;/a\
      save_late <= '0;
s/save_done <= save_issued;/save_late <= {save_late[6:0], save_issued};\
      save_done <= save_late[7];/
