# expect: ^handoff_readback: func ss_100C_1v60: FAIL, SDC: port 'hop_strob' not found
# view: _func.sdc
# the hop strobe's setup budget names the port one letter short, so that the port keeps only its hold budget
/-max/s/get_ports {hop_strobe}/get_ports {hop_strob}/
