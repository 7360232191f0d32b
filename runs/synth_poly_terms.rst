.. ===========================================================================
.. synth_poly_terms.rst   First synthesis and the choice of POLY_TERMS
.. ===========================================================================

=========================================
First synthesis and the size parameter
=========================================

The specification sets ``POLY_TERMS`` once, after the first synthesis, to
the accepted value (4 to 6) that brings the cell count nearest the
estimate of 50,000 cells. The whole design was synthesized with the
project's Yosys script (``make synth``) at both sizes. The counts are
given below.

===========  ==========  ============  ===========  ===========  =============
POLY_TERMS   RTL commit  cells         flip-flops   clock gates  area (um2)
===========  ==========  ============  ===========  ===========  =============
5            315d2fe     74,676        8,452        24           not recorded
4            2d953e2     72,820        8,141        23           14,763.6
===========  ==========  ============  ===========  ===========  =============

The area is the sum of Liberty cell areas as Yosys reports it, SRAMs
included. Six terms adds a Horner
step of two stages and moves further from the estimate, so it was not
synthesized.

Both runs synthesized the first integration of the top, which left the
T-stage index copies of the caches unconnected (fixed in commit debebf1).
Synthesis of the corrected RTL at four terms (commit aa07605) gives 62,043
cells with 8,407 flip-flops and 91 clock gates. Five terms was not
synthesized again, since the choice does not depend on it. Four terms was
chosen. Both counts lie well above the estimate, because
the mapping for delay at SS, the Booth partial products and the compressor
trees take more cells than the plan assumed. The count is an estimate and
nothing was cut or added to move it. The cost of the choice is lens
accuracy. The model's self-check (``python3 model/test_model.py``) fits the
reference lens with 2.94 px of radius error at four terms, against 0.57 px
at five, and its 1 px bound now fails. That miss is listed in the README.
