.. ============================================================================
.. 01_cycle_model.rst
.. Scheduler cycle model sweep
.. ============================================================================

Run 01: scheduler cycle model
=============================

The cycle model (``python3 model/cycle_model.py``) ran the specified
scheduler on the 64-request workload at random chunk phases and with aligned
boundaries, at 16 and 12 banks, for datapath latencies of 8 to 48 cycles
(4,096 gathers measured after 512 of warm-up). The first rule held an
assembly slot until its beat had left the east output register, seven edges
a beat.

That rule missed the target of 9 cycles a gather at 22 of 41 latencies on the
random-phase workload, and at 29 of 41 with aligned boundaries. The slots, not
the banks, were the limit: bank use was 0.89 against 0.95 once a slot was
freed on the edge that loads its beat into the output register. With that
release every latency meets the target.

The table gives the worst latencies at 16 banks, in cycles a gather.

===================== ============ ============ =================
Rule                  Random       Aligned      Worst latency
===================== ============ ============ =================
Slot held 7 edges     9.652        9.702        24 and 16 cycles
Slot freed at load    8.500        8.611        9 cycles
===================== ============ ============ =================

The specification adopted the second rule, and the testbench's workload run
uses a datapath latency of 9 cycles. At 12 banks neither rule meets the scaled
target of 12 cycles (12.29 to 12.91), as the lane bound predicts, so the bank
count stays at 16. Ten or twelve slots, or a window of five or six beats, gave
nothing more at 16 banks.
