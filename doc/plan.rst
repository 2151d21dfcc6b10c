Douro-JAM specification
=======================

Douro-JAM is the flit-mode jammer datapath of a PCIe 6.0 and CXL 3 protocol exerciser. It sits inline
on one direction of a x16 link at 64 GT/s, between the RX PCS to the south and the TX PCS to the
north, and takes 128 bytes a cycle at 1.0 GHz, one 256-byte flit every two cycles. Every byte leaves
a fixed number of cycles after it arrived. A flit whose TLPs match a rule is corrected, rewritten
and sent with a new CRC and new FEC check bytes. Every other flit, and every flit that fails its
CRC, passes unchanged. The exerciser carries two, one per direction.

The design has three levels: four identical lane-group slices (``jam_slice``), one match partition
(``jam_match``) and the top (``jam_top``). Ports, partition pins and their timing are in
:doc:`interface`.

.. include:: plan_function.rst

.. include:: plan_pipeline.rst

.. include:: plan_models.rst

.. include:: plan_physical.rst

.. include:: plan_physical_top.rst
