Zeya-TMU
========

Zeya-TMU is the posted-receive tag-matching unit of one port of a four-port HPC NIC, built in ASAP7 at 850 MHz. It matches the key of every arriving message header against the receives that firmware has posted, and answers each header with the descriptor of the oldest matching receive or with a no-match completion.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   verification
   design_review
