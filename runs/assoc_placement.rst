Association, placement
======================

The association placed at 38,123 cells (9,605 flops), 1.8 times its planned size, so its outline is
118.368 x 118.800 um instead of 87 x 87. The registers dominate: the scan result slots hold about 4,700 flops,
the rebid queue 1,169, the staging wait buffer 1,120 and the candidate set 944.

.. list-table::
   :header-rows: 1

   * - RTL
     - WNS ps
     - worst path
   * - a revision after 14249c4 with the scan credit first moved (P2)
     - -336.5
     - ready inputs through the credit counter logic
   * - next revision
     - -14.2
     - candidate set register through cheapest-candidate selection to the price read address
   * - 965c56a (P3)
     - +0.6
     - `lng_ready` to `ctl_scan_credit`

The ready inputs had reached the credit logic ahead of any register, against the rule that partition ports
are registered near the pin. They now gate only terms already formed from registers. The lookup address now
encodes its two sources in parallel and chooses between them last.

The +0.6 ps on `lng_ready` is thin, since the 750 ps input budget leaves about 190 ps inside the partition.
Registering the ready inputs would cost one cycle a scan result in the credit loop. The price loop was not on
the worst paths.
