# expect: ^scan_shift: FAIL, 2 of 8 chains
# chains 2 and 3 trade their scan_out ports, as a stitch that crossed two chains of equal length would leave them
s/\.X(scan_out\[2\])/.X(scan_out_crossed)/
s/\.X(scan_out\[3\])/.X(scan_out[2])/
s/\.X(scan_out_crossed)/.X(scan_out[3])/
