Clock tree: the macros' clock pins
==================================

The 18 macros carry 34 clock pins (two on each two-port macro). The plan hangs them
on the register tree, so that the D2 loop (macro read to the D3 flops) sees no skew
from a separate macro tree. We took the pins off ``clk`` before the tree was built and
joined them to the register tree afterwards.

cts-1 joined each macro's pins to the nearest ungated leaf net. The depth unit's
registers all sit behind clock gates, so that leaf was 50 to 70 um away, and eight
clock pins of about 25 fF each landed on one net::

    687.0 source latency u_depth.g_slice[4].u_slice.u_depth_ram.u_macro/rclk ^
   -207.4 target latency u_depth.g_slice[4].u_slice.d3_word[24]$_DFF_P_/CLK ^

The D2 loop missed by 245 ps and hold repair took 5,981 buffers.

cts-2 gave each macro a BUFx4 of its own, fed from the parent of the nearest ungated
leaf buffer. The two pins of a 64x64 macro load 50.4 fF, so the BUFx4 gave a 162 ps
slew, and the macros' latency was 326 ps against a register mean of about 225 ps.
Setup +21 ps, 2,983 hold buffers.

cts-3 uses a BUFx12f for each macro and tries each level of the neighbouring branch,
keeping the one whose arrival is nearest the registers' mean latency less 20 ps. The
20 ps clock advance gives the D2 loop its time and eases hold into the macros. Macro
arrivals now lie between 207 and 241 ps.

.. list-table::
   :header-rows: 1

   * - Run
     - Macro clock
     - Setup WNS
     - Hold WNS
     - Hold buffers
   * - cts-1
     - nearest ungated leaf
     - -245.1
     - +5.1
     - 5,981
   * - cts-2
     - own BUFx4
     - +21.2
     - +5.4
     - 2,983
   * - cts-3
     - own BUFx12f, level by arrival
     - +32.6
     - +5.0
     - 2,116
