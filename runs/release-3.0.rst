Release 3.0
===========

Release 3.0 is the 2.2 function closed at 1.6 GHz (625.0 ps at SS), laid
out again from synthesis in the 2.1 outline, pin sides and order, grid,
SRAM and lane arrangement, scan architecture and spare groups.

RTL freeze
----------

The RTL of 3.0 is frozen at commit 2b6871c (the last change to ``rtl/``),
before the first whole sign-off run of the 3.0 layouts. The changes after
the endpoint table (``runs/endpoints-3.0.rst``), each with the table line
it answers, are in commits a079a7a (dispatch), 1f2a78d (output and per-edge
reset synchronizers), fd35967 (solve), a873826 (ingest) and 2b6871c (the
ingest's port registers, from sign-off's slack on a 3.0 top).
