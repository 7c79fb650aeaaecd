==========
Bukoba-VLU
==========

Bukoba-VLU is the non-blocking vector load unit of one performance core. It turns decoded
vector loads into coalesced L1 data-cache requests, replays the groups that miss when their
fills arrive, and retires the loads in order to the vector register file. It is one flat
ASAP7 block at 800 MHz with 12 register-file macros.

.. toctree::
   :maxdepth: 2

   specification
   interface
   replay_protocol
   design_review
   integration
