# Release 1.0: make release at 805d869

`make release` ran once, as one command, in a fresh clone of main at
805d869 with an empty build folder (`flow/release.sh`, four parts side by
side, longest first). It took 3,722 s (62 minutes) and ended with a
failure, because five of its eleven parts failed. The host ran up to four
other simulations at the same time. Each part's result, the cause of every
failure and the fix or rerun that followed are below.

    commit 805d869, files changed against it: 0
    part             result  seconds
    release-pnr      FAIL       3114
    release-gate     FAIL        736
    release-golden   FAIL       2075
    release-ooc      pass        416
    release-top      FAIL       3306
    release-rates    pass       2764
    boot-plant       pass        590
    boot             pass        204
    release-model    pass        711
    model            pass         28
    release-flash-file FAIL          0
    release at 805d869: 3722 s, failed

| Part | Result at 805d869 | Cause | After |
|---|---|---|---|
| `release-pnr` | committed seed 1 misses clk_sig (99.4 MHz), only seed 2 meets every clock | long nets in the correction and measurement units (below) | unmet, listed |
| `release-gate` | the netlist smoke test stopped before simulating | the testbench now reads nets inside the queue and frame control units, which the netlist renames, and passes the queue depth parameter that the wrapper did not take | wrapper fixed (76f4fae, f28f57f), part rerun at f28f57f: the smoke test passes (374 datagrams, 375 SDRAM read bursts, 3,631 s), the four-state planted faults are caught (2 of 2), the register file planted faults are caught (17 of 17), and the top-level planted faults were still running when this record was written |
| `release-golden` | the golden image misses clk_sys on seed 1 (97.9 MHz) | flash buffer read path in the golden image's boot sequencer, 10.22 ns | seeds 2 to 5 of the golden netlist run afterwards: seed 2 misses clk_sys (99.9 MHz), seed 3 clk_sig and clk_sys (96.7, 96.2 MHz), seed 5 meets every clock (clk_sig 108.5, clk_sys 106.1 MHz), seed 4 was stopped unfinished once seed 5 had met |
| `release-ooc` | pass | every unit a third faster than its clock alone on seeds 1 and 2 | |
| `release-top` | 16 of 18 cases pass, line coverage 97.0 % | `register_blocks` (a fault counted after the power-up alignment) and `phy_100_mbps` (one datagram after the image saw the 100 Mb/s link) | the first is a design fault, fixed after the release in the capture unit (4b18760): the receiving side of the level fault crossing now also takes the signal reset, so a signal reset alone no longer reaches the sequencer as a fault. The second expected no datagram where the queue chapter lets the one in progress finish, and the case was corrected (bdabc79). Both pass with the CI set at bdabc79 (release-top cases record) |
| `release-rates` | pass | full-length run and its planted fault | |
| `boot-plant`, `boot` | pass | 14 boot cases, five planted faults caught | |
| `release-model` | pass | images -75.1 and -73.3 dB, stitch step 0.0868 dB | |
| `model` | pass | queue models and their planted faults | |
| `release-flash-file` | failed | no golden or primary bitstream of seed 1, because neither met timing, so `ecpmulti` aborted on the missing file | `flow/flash_image.sh` run by hand on golden seed 5 and primary seed 2 at f28f57f: images at 0x000000, 0x400000 and 0x800000 of 2,296,283 bytes each with next-pattern addresses 0x400000, 0x800000 and 0x000000, jump command to 0x400000, 0 errors against the boot chapter's layout |

## Place and route of the whole device

Static placer, router2, seeds 1 to 4 side by side, no allow-fail or
allow-unconstrained option.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| clk_sig | 100 | **99.4** | 104.7 | 103.0 | **94.6** |
| clk_sys | 100 | 110.3 | 100.5 | **95.0** | 102.6 |
| clk_cap_a | 125 | 134.3 | 139.5 | 141.1 | 158.7 |
| clk_cap_b | 125 | 144.5 | 148.5 | 143.0 | 144.7 |
| clk_eth_tx | 125 | 156.2 | 154.7 | 149.3 | 158.6 |
| rgmii_rxc | 125 | 208.9 | 199.4 | 183.0 | 199.3 |
| hold violations (nextpnr) | 0 | none | none | none | none |
| worst hold slack, zero skew (ns) | above 0 | 0.264 | 0.264 | 0.264 | 0.264 |
| routed crossings over their bound | 0 | 0 | 0 | 0 | 0 |

    seeds met: 2 of 1 2 3 4
    seeds.sh: committed seed 1 not met

The requirement (every clock on the committed seed and on one of three
others) is not met by this netlist, and neither is the release goal of 3 %
on every clock and three of four seeds. Run S, on the same units before
the second clk_sys pass, met seeds 1 and 3. The worst clk_sig paths of the
failing seeds are single nets that cross the subband's half:

    seed 1  Net core.subband_b.corr.write_addr_..._Q[0] (74,47) -> (108,25)   5.03 ns of 10.06
            coefficient write address into the far bank's write logic
    seed 4  Net core.subband_a.corr.data_re_3[57] (32,35) -> (54,35)          6.27 ns of 10.57
            core sum shared by both halves, through its adder into a
            multiplier input register on the other half (2.93 ns)
    seed 3  clk_sys 10.52 ns: a dump queue register through a carry chain and
            five LUTs near the link state, 7.86 ns of it routing

The next fixes are a register copy of the coefficient write address and
data per half, the core sums formed once per half next to their
multipliers, and a register stage in the dump queue's compare chain.

Resources of seed 1:

    TRELLIS_COMB: 50650 of 83640
    TRELLIS_FF: 46048 of 83640
    DP16KD: 159 of 208
    MULT18X18D: 112 of 156
    TRELLIS_IO: 98 of 365
    DCCA: 14/ 56

The crossing listing has 2,117 bits in 127 groups, and every bounded one is
within its bound in the routed delays of each seed. Hold with the skew of
the routed clock tree at the assumed 39.1 ps per tile, reported beside the
verdict, misses on every seed (worst slack per clock, ns):

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_sig | -0.632 | -0.559 | -0.632 | -0.570 |
| clk_sys | -1.879 | -1.923 | -1.972 | -2.011 |
| clk_cap_a | -0.452 | -0.205 | -0.097 | -0.101 |
| clk_cap_b | 0.301 | 0.300 | -0.324 | 0.337 |
| clk_eth_tx | 0.043 | 0.079 | 0.174 | 0.130 |
| rgmii_rxc | 0.286 | 0.286 | 0.326 | -0.563 |

![placement of the release run, seed 1](full-device-placement-release.png)

## Other parts

- Units alone (`release-ooc`): every unit passes a third above its clock on
  seeds 1 and 2, the flash controller at 152.2 and 151.0 MHz, the queue unit
  at 139.5 and 137.8 MHz, the alignment sequencer at 149.4 and 165.4 MHz.
- Top level (`release-top`, all 18 cases with line coverage): 16 pass.
  Line coverage of the RTL is 5,244 of 5,404 lines (97.0 %), the flash files
  82.8 % (`flash_boot.sv`), 89.8 % (`flash_ctrl.sv`) and 97.1 %
  (`flash_spi.sv`).
- Full length (`release-rates`): `full_rates` passes with 196-frame dumps,
  full records and a mid-run load of A's shadow set through the register
  protocol. Every frame gives 2,048 channels in 1,024 cycles on both
  subbands, the readout takes 7,130 cycles per record, the queue holds at
  most one record, the SDRAM is busy 9.02 % of the cycles, 16 datagrams
  leave per dump (7.05 % of the line), and no frame or record is lost. Dump
  0 integrates 183 of 196 frames after the signal reset (not checked). The
  planted gap is caught.
- Boot (`boot`, `boot-plant`): 14 cases pass, five planted faults caught.
- Model acceptance: worst images -75.1 dB (A) and -73.3 dB (B), stitch step
  0.0868 dB. Queue models pass with their three planted faults found.

## Not run or not met

- The committed seed misses clk_sig, so the flash file of the release was
  assembled by hand from the met seeds (primary seed 2, golden seed 5), not
  by `release-flash-file`.
- The capture fix that followed the release (4b18760) changes the RTL. It
  passed the capture unit testbench and the top-level cases named above, and
  was not synthesized, placed or routed with the whole device, and the
  coverage run was not repeated.
- Hold with clock skew is not shown (flow chapter).
- No image was loaded on a device.

## Second run at c727cac, cut off

`make release` was started three times on the collision and depth passes.
The starts at 59142c1 and 8955c2b were stopped after 165 s and 7 minutes,
because the block RAM gate check drove collisions that the RAMs without
the collision bypass leave undefined (fixed in 8955c2b), and because the
top-level run scripts could report a case with many errors without its
result line (fixed in c727cac). The third start, at c727cac in a fresh
clone with an empty build folder, ran until the machine was shut down. The
parts known to have ended before that:

| Part | Result at c727cac |
|---|---|
| `release-golden` | pass, seed 1: clk_sig 106.7, clk_sys 107.2, clk_cap_a 145.8, clk_cap_b 162.6, clk_eth_tx 147.5, rgmii_rxc 171.3 MHz (1,740 s) |
| `release-pnr` | seeds 1 and 2 miss, seed 4 meets, seed 3 not finished (router2 at 1,366 overused wires at iteration 97) |
| every other part | not finished, no result |

The place and route of the primary netlist was run again at c727cac in
the next session (baseline of the cross-device pass, full-device record)
and gave the same figures on seeds 1, 2 and 4, since the tools are
deterministic for one netlist and seed:

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 4 |
|---|---|---|---|---|
| clk_sig | 100 | **94.2** | **98.2** | 103.2 |
| clk_sys | 100 | **89.2** | 105.1 | 106.9 |
| clk_cap_a | 125 | 147.6 | 146.7 | 146.0 |
| clk_cap_b | 125 | 155.8 | 148.8 | 158.6 |
| clk_eth_tx | 125 | 147.8 | 152.8 | 167.2 |
| rgmii_rxc | 125 | 186.3 | 186.4 | 189.9 |

The worst paths were single nets between the system logic and the
subbands: frame control's bin count into the measurement unit's slot
enables (8.61 ns of routing on seed 1), the register file's merged address
register into its offset read select (3.88 and 4.66 ns, seed 1 clk_sys)
and into its bin read select (6.25 ns, seed 2 clk_sys), and the readout's
bin copy address into its select (6.20 ns, seed 2 clk_sig).
