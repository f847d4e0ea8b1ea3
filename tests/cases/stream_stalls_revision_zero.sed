# file: rtl/bhs_control_registers.sv
# expect: register map revision STATUS\[31:24\] reads 00
# STATUS keeps the revision field of releases 1.0 and 1.1
s/localparam logic \[7:0\] REVISION = 8'd1;/localparam logic [7:0] REVISION = 8'd0;/
