==================================
Run 01: first synthesis, WAYS set
==================================

The first synthesis of the complete RTL was run at both legal way counts,
with the slow-corner RVT, LVT and SLVT libraries, registers kept, and the
macro's Liberty last. It was made on the first complete RTL before that RTL
was committed; commit 5e76b48 holds it after the S1 timing edits that
followed.

=========  ===============  ======  =============  ==========================
WAYS       instances        flops   cell area um2  Vt split RVT / LVT / SLVT
=========  ===============  ======  =============  ==========================
4          53,062 + 8       18,781  8,812          76.2% / 15.7% / 8.1%
3          47,832 + 8       17,722  8,105          76.5% / 9.6% / 13.9%
=========  ===============  ======  =============  ==========================

The planned size is about 50,000 instances. Four ways come 3,070 over and
three ways 2,160 under, so ``WAYS`` is 3, which gives 192 resident contexts.
The estimate of the plan (54,000 cells at four ways) was close, and the gap
between the two way counts (about 5,200 cells) is the tag entries, their
compare and LRU logic, and the wider way fields.

Synthesis reported the clock met within its own estimate at both sizes. One
path missed by about 200 ps: the APB read data came combinationally from
``apb_paddr``, which the 5 ns input and 5 ns output budgets cannot hold. The
read data is to be registered in the APB setup phase.
