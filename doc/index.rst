.. ==========================================================================
.. index.rst
.. Table of contents of the documents
.. ==========================================================================

=======================
Kittiwake-MFE Documents
=======================

Kittiwake-MFE is the interleaved, ECC-protected memory front end of the
microcontroller, with four bank partitions and a switchable flash-cache
supply, on IHP SG13G2 at 115 MHz. Its documents are listed below.

===================================  ========================================
Document                             Content
===================================  ========================================
`Kittiwake-MFE Interface`_           Ports, address map, code, registers,
                                     power control, resets and the outcome
                                     where requests meet
`Kittiwake-MFE Specification`_       Pipeline, memories, clocks and modes,
                                     power domains, floorplan, scan and the
                                     derived budgets
`Kittiwake-MFE Ordering Models`_     Murphi models of the request path and
                                     the ROB pipeline, and what they leave
                                     out
`Kittiwake-MFE Test Plan`_           Testbench, runs and cases, measured
                                     figures, own checks, sign-off results
                                     and CI, with what has run
`Kittiwake-MFE Design Review`_       Review findings and the ordering
                                     models' findings, their fixes, the
                                     tests that cover them and their status
`Kittiwake-MFE Integration Notes`_   Supplies, power sequence, software
                                     duties, scan connection and hand-off
                                     views
===================================  ========================================

.. _Kittiwake-MFE Interface: interface.rst
.. _Kittiwake-MFE Specification: specification.rst
.. _Kittiwake-MFE Ordering Models: models.rst
.. _Kittiwake-MFE Test Plan: verification.rst
.. _Kittiwake-MFE Design Review: design_review.rst
.. _Kittiwake-MFE Integration Notes: integration.rst
