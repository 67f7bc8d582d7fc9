Colfax-TBU runs
===============

One row for each run that decided something, with a record beside it. Setup
slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the
specification's uncertainty, and hold at the fast corner. Placed figures use
estimated wires, and synthesis figures are the synthesis tool's own estimate.
The cell count of colfax_tbu leaves out the four slices.

.. csv-table::
   :file: runs.csv
   :header-rows: 1
