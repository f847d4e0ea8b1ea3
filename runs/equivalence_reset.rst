Equivalence without a reset
===========================

The placed netlist of the four-lane RTL was compared with the RTL in mode ``replace`` without naming a reset. The
run ended after 20 minutes with no answer::

    diagnosis: registers without partner (none found): candidate u_context_engine.access_state[2]$_DFFE_PP0P_
    diagnosis: no trace: no run was found that reaches a case in which the designs part; 7672 registers of the
    golden stayed unknown
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted ... name the reset, which may be rst_chan_n=0, rst_core_n=0

An earlier RTL had passed the same job in 11 s. The unknown registers are the storage arrays without a reset
(FIFO words, plan entries), from which the search found no relation. The job now holds rst_core_n, rst_chan_n and
hresetn low for four ticks of every clock, and the time budget is 900 s. The next run, on the three-lane RTL,
passed in about 20 s::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free
    (not paired one to one), assuming inputs held at constants: scan_en=0; the run starts from a reset
