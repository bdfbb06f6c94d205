Ingoda-RIP production test
==========================

Ingoda-RIP is tested in two parts. Eight scan chains cover every flip-flop
of the chip, and a built-in memory test runs March C- on its eight SRAM
macros. Both need ``test_mode`` high, which puts every clock domain on
``core_clk``, takes every domain reset straight from ``rst_n`` and holds
off the soft resets of ``CONTROL``. ``scan_en`` then chooses between scan
shift and the state that serves both for scan capture and for the memory
test. Ports, registers and the normal modes are described in the
interface specification (Ingoda-RIP interface).

Test pins and modes
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Pad
     - Use in test
   * - ``core_clk``
     - ``u_pad_s08_core_clk``
     - The only clock in test mode
   * - ``rst_n``
     - ``u_pad_s04_rst_n``
     - Chip reset
   * - ``test_mode``
     - ``u_pad_s02_test_mode``
     - 1 for scan and memory test
   * - ``scan_en``
     - ``u_pad_s03_scan_en``
     - 1 in shift, 0 in capture and memory test
   * - ``in_data[7:0]``
     - West side, listed with the chains
     - Scan inputs, chain k on bit k
   * - ``out_data[7:0]``
     - East side, listed with the chains
     - Scan outputs, chain k on bit k, while ``scan_en`` is 1
   * - ``bist_done``, ``bist_fail``
     - ``u_pad_s13_bist_done``, ``u_pad_s14_bist_fail``
     - Memory test finished, and fault found

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
     - Used for
   * - ``shift``
     - 1
     - 1
     - 40 ns (25 MHz)
     - Scan load and unload
   * - ``bist``
     - 1
     - 0
     - 8.51 ns (117.5 MHz)
     - Scan capture, memory test

The pin timing below is what the test constraints
(``constraints/ingoda_chip/test.sdc`` and ``core_pins.sdc``) assume, and
what sign-off checked in both modes. The input window scales with the
period, so in shift the inputs change 8 to 12 ns after the edge and in
capture 1.70 to 2.55 ns after it.

.. list-table::
   :header-rows: 1

   * - Pins
     - Reference
     - Timing
   * - ``in_data``, ``in_valid``, ``out_pause``, ``spi_cs_n``,
       ``spi_mosi``, ``test_mode``, ``scan_en``
     - ``core_clk`` rising
     - Driven between 20% and 30% of the period after the edge
   * - ``out_data``, ``out_valid``
     - ``out_clk_fwd`` rising
     - Output delay 4.5 ns (max) and 1.0 ns (min), as in the link
   * - ``bist_done``, ``bist_fail``, ``irq``, ``in_afull``
     - ``core_clk`` rising
     - Strobed at the next rising edge
   * - ``spi_miso``
     - ``core_clk`` falling
     - Strobed at the next falling edge
   * - ``rst_n``
     - none
     - Changed only while ``core_clk`` is stopped

In test mode ``out_clk_fwd`` is ``core_clk`` forwarded through the output
link's clock mux, so the scan outputs are strobed on it in the same way as
link words in normal operation.

Scan
----

Every chain starts at an ``in_data`` pad, passes the four lanes in order
(``u_core/u_lane[0]`` to ``u_core/u_lane[3]``, 160 flops each, 161 in
chain 7), then a segment of chip-level flops, and leaves through a test
mux onto an ``out_data`` pad. The muxes select on ``scan_en``, so the scan
outputs appear on the pads only in shift. Clock gates are open in shift
(their test enable is ``test_mode`` and ``scan_en`` together) and work
normally in capture.

Procedure
~~~~~~~~~

#. Stop ``core_clk``, pull ``rst_n`` low for at least 40 ns and set
   ``test_mode`` and ``scan_en`` to 1 while it is low.
#. Raise ``rst_n`` with ``core_clk`` still stopped. ``rst_n`` stays high
   for the rest of the scan test.
#. Shift at 25 MHz with ``scan_en`` at 1. A load takes 1,098 cycles, the
   shift cycles of the longest chain, and unloads the previous pattern at
   the same time.
#. Stop ``core_clk`` and set ``scan_en`` to 0. Apply the capture pulses at
   the core period (``bist`` mode), stop the clock again and set
   ``scan_en`` back to 1 before the next load.

We change ``scan_en`` and ``rst_n`` only while ``core_clk`` is stopped.
The shift and capture constraints each hold ``scan_en`` at a constant, so
no timing check covers a ``scan_en`` edge near a clock edge. In test mode
the domain resets come straight from ``rst_n``, and a release that met a
clock edge could leave the registers of one domain a cycle apart. The test
constraints rely on this and keep no hold or removal check on ``rst_n``.

Chains
~~~~~~

The table is taken from the chain order file that ``make scan-order``
writes (``build/handoff/scan/ingoda_chip.order``), here on run C19's
routed chip with L11's lanes (``CHECK_STAGE=6_final``). The file lists
every cell of a chain from scan-in to scan-out with its full instance name
and the clock edge that shifts it. Cells inside a lane are named after the
lane instance, for example ``u_core/u_lane[2]/u_blend/stack[26]$_DFFE_PN0P_``.
The file must be written again from any new layout, because the chains
are stitched by location and their order changes with the placement.

.. list-table:: Scan chains of run C19
   :header-rows: 1

   * - Chain
     - Scan-in port and pad
     - Scan-out port and pad
     - Flops
     - Shift cycles
   * - 0
     - ``in_data[0]``, ``u_pad_w06_in_data0``
     - ``out_data[0]``, ``u_pad_e06_out_data0``
     - 1,093
     - 1,092
   * - 1
     - ``in_data[1]``, ``u_pad_w07_in_data1``
     - ``out_data[1]``, ``u_pad_e07_out_data1``
     - 1,092
     - 1,092
   * - 2
     - ``in_data[2]``, ``u_pad_w08_in_data2``
     - ``out_data[2]``, ``u_pad_e08_out_data2``
     - 1,093
     - 1,093
   * - 3
     - ``in_data[3]``, ``u_pad_w09_in_data3``
     - ``out_data[3]``, ``u_pad_e09_out_data3``
     - 1,092
     - 1,092
   * - 4
     - ``in_data[4]``, ``u_pad_w10_in_data4``
     - ``out_data[4]``, ``u_pad_e12_out_data4``
     - 1,092
     - 1,092
   * - 5
     - ``in_data[5]``, ``u_pad_w12_in_data5``
     - ``out_data[5]``, ``u_pad_e13_out_data5``
     - 1,093
     - 1,093
   * - 6
     - ``in_data[6]``, ``u_pad_w13_in_data6``
     - ``out_data[6]``, ``u_pad_e14_out_data6``
     - 1,092
     - 1,092
   * - 7
     - ``in_data[7]``, ``u_pad_w14_in_data7``
     - ``out_data[7]``, ``u_pad_e15_out_data7``
     - 1,098
     - 1,098

The chip's top segments hold 452 to 454 flops. Every flop shifts on the
rising edge of ``core_clk`` except one. ``u_core/u_spi/spi_miso$_DFF_NN0_``
drives ``spi_miso``, which changes on the falling edge of the SPI clock,
and that clock is ``core_clk`` in test mode. It heads the top segment of
chain 0 at position 641, right behind the last flop of
``u_core/u_lane[3]`` at position 640. It takes that flop's new bit half a
period after each rising edge, as a lockup latch would, so chain 0 has
1,093 flops but shifts in 1,092 cycles, and after a load positions 640
and 641 hold the same bit. No other chain has a falling-edge flop.

Release 1.1 adds 19 scan flops, each spliced into its chain after the
nearest chip-level flop (doc/eco.rst). On the ECO's layout (runs E2 and
E4) chain 5 has 1,094 flops and chain 6 1,110; the other chains are as
above. A load of a 1.1 part therefore takes 1,110 cycles, and its chain
order file is ``build/handoff_1.1/scan/ingoda_chip.order`` (``make
handoff-1.1``). Release 1.2 adds one scan flop, ``last_taken`` in the
output FIFO, to chain 3, which then has 1,093 flops (run E7). A load
still takes 1,110 cycles, and the chain order file of a 1.2 part is
``build/handoff_1.2/scan/ingoda_chip.order`` (``make handoff``). ``make
eco-checks`` (``ECO=1.2`` for release 1.2) runs the scan balance and shift
simulation on an ECO's layout, with the new flops in the chains.

``make scan-shift`` simulates the shift on the final netlists with these
lengths. On C19 it passes four patterns through all eight chains with no
mismatch (``doc/checks.rst``, "Scan shift simulation").

Memory test
-----------

Six collars run March C- on the macros' own BIST ports, one in each
lane's attribute wrapper and one in each FIFO wrapper. A FIFO collar
drives both of its macros with one address sequence and keeps a fail flag
for each. Every collar runs on the clock of its read port, which is
``core_clk`` in test mode. The controller ``u_core/u_bist`` starts all
collars on the same edge, collects their fail flags once every collar has
finished, and keeps the result until the next ``rst_n``. A collar performs
one operation a cycle and checks each read two cycles later, when the
read data has passed the wrapper's read register.

Procedure
~~~~~~~~~

#. Stop ``core_clk``, pull ``rst_n`` low for at least 40 ns, set
   ``test_mode`` to 1 and ``scan_en`` to 0.
#. Raise ``rst_n`` with ``core_clk`` stopped, then run ``core_clk`` at
   the core period.
#. The test starts on the fourth rising edge after ``rst_n`` rises, from a
   synchronized copy of ``rst_n`` (two synchronizer flops, a start flop and
   the run flop).
#. ``bist_done`` rises after the 5,130th rising edge, as the testbench's
   ``bist`` run measures. ``bist_fail`` is valid from the same edge, 0 for
   a good part. Both hold until the next ``rst_n``.
#. With ``core_clk`` still running, set ``test_mode`` to 0. This is the
   only time ``test_mode`` may change with ``rst_n`` high. The results
   stay, and ``bist_done`` and ``bist_fail`` keep their values.
#. Read ``BIST_STATUS`` over SPI (below).

The 5,130 cycles are 4 for the start, 2 for the collars to enter the
march, 5,120 operations and 4 more until the last read has been compared
and ``bist_done`` is registered. The count is exact, and both pins hold,
so the tester can strobe them at any later cycle.

Algorithm
~~~~~~~~~

Every macro has 512 words. The collars write and compare whole words of
solid data, all zeros (0) or all ones (1), with every byte mask bit set.
The six elements run in this order:

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations at each address
     - Cycles
   * - M0
     - 0 up to 511
     - write 0
     - 512
   * - M1
     - 0 up to 511
     - read 0, write 1
     - 1,024
   * - M2
     - 0 up to 511
     - read 1, write 0
     - 1,024
   * - M3
     - 511 down to 0
     - read 0, write 1
     - 1,024
   * - M4
     - 511 down to 0
     - read 1, write 0
     - 1,024
   * - M5
     - 0 up to 511
     - read 0
     - 512

The first and last elements may run in either address order in March C-,
and here both count up. A two-port macro is written through port A and
read through port B, and the attribute macro (single port) does both on
port A.

Results
~~~~~~~

``BIST_STATUS`` (address 0x05, read-only) holds one fail bit for each
macro, with ``bist_done`` and ``bist_fail`` at the top. A bit is set when
any read of its macro returned a wrong word. Bits 13 to 8 read 0.

.. list-table:: ``BIST_STATUS``
   :header-rows: 1

   * - Bit
     - Meaning
     - Macro instance
     - Macro
   * - 0
     - Lane 0 attributes
     - ``u_core/u_lane[0]/u_attr/u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - 1
     - Lane 1 attributes
     - ``u_core/u_lane[1]/u_attr/u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - 2
     - Lane 2 attributes
     - ``u_core/u_lane[2]/u_attr/u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - 3
     - Lane 3 attributes
     - ``u_core/u_lane[3]/u_attr/u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
   * - 4
     - Span FIFO, bits 31:0
     - ``u_core/u_span_fifo/u_ram/u_ram_0``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - 5
     - Span FIFO, bits 63:32
     - ``u_core/u_span_fifo/u_ram/u_ram_1``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - 6
     - Output FIFO, bits 31:0
     - ``u_core/u_out_fifo/u_ram/u_ram_0``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - 7
     - Output FIFO, bits 63:32
     - ``u_core/u_out_fifo/u_ram/u_ram_1``
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - 14
     - ``bist_done``
     -
     -
   * - 15
     - ``bist_fail``, the OR of bits 7 to 0
     -
     -

The register is read with one 32-bit SPI frame in mode 0 while
``core_clk`` runs. The command byte is 0x85 (bit 7 set for a read,
address 0x05), followed by 8 turnaround bits and 16 data bits, most
significant bit first. ``spi_miso`` is 0 during the command and the
turnaround and carries the register in the last 16 bits. A good part reads
0x4000. A fault in lane 2's attribute macro, for example, reads 0xC004.
SPI cannot run while ``test_mode`` is high, because ``core_clk`` then
replaces ``spi_sclk``.
