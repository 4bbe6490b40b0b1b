P1: first synthesis
===================

The first synthesis of the complete RTL at 1.25 ns, with the SS Liberty copies, LVT,
RVT and SLVT cells and the kit's adder cells left out, gave 74,721 cells:

.. code-block:: text

       74721 2.13E+04 cells
      Chip area for module '\dmvd': 21323.161540

That is 9,784 um2 of standard cells beside 11,539 um2 of macros. The plan had assumed
about 48,000 cells and 7,000 um2. A hierarchical synthesis of the same RTL shows where
they are: each interpolator has 14,066 cells, the cost array 14,501, the search control
11,347 and the result queue 6,665. Nothing was cut or padded. The plan's size is
corrected to about 75,000 cells, and the floorplan takes the measured area, which gives
a die of 252.72 x 168.48 um at 52.9% utilization. The SLVT share at this point is 12.1%
of the cells.
