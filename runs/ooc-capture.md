# Out-of-context timing of the capture unit

The unit was timed without its I/O cells, as `capture_core`, at 167 MHz on every clock:

    flow/ooc.sh capture_core 167 build/capture/ooc_core_sN N -- \
      rtl/capture/capture_pkg.sv rtl/lib/*.sv rtl/capture/capture_core.sv

`capture_core` at commit 26163da was timed with seeds 1 to 4. The script judges every clock against 167 MHz. Only `clk_cap` (125 MHz) needs 167 MHz. `clk_sig` and `clk_sys` are 100 MHz clocks and need 133 MHz.

## First runs

The first run reached 143.7 MHz on `clk_cap`. Its critical path ran from the tap counters through the tap compare and the command state into the capture enable of the status handshake:

    Info: Critical path report for clock 'clk_cap' (posedge -> posedge):
    Info:   clk-to-q  0.40  0.40 Source delay_direction_TRELLIS_FF_Q_3_DI_..._A0_TRELLIS_FF_Q.Q
    ...
    Info:      setup  0.00  6.96 Source status_link.src_data_..._TRELLIS_FF_Q.CE
    Info: 1.84 ns logic, 5.12 ns routing

The compare of every lane's tap against its target is now registered, and a tap move takes three capture cycles instead of two. The FIFO full flag (`wr_ready`) no longer feeds the fault logic directly. A registered overflow flag, which also requires a full level, is used instead. After these changes the remaining critical paths of `clk_cap` and `clk_sig` are both inside `cdc_fifo`. On the write side, the synchronized read pointer is Gray-decoded, subtracted and compared into `wr_ready`, which gates the write enable of the twelve LUT RAMs. On the read side, the read pointer increment is compared with the decoded write pointer into `rd_valid`:

    Info:   clk-to-q  0.40  0.40 Source sample_fifo.rd_gray_to_wr.meta_..._TRELLIS_FF_Q_1.Q
    ...
    Info:      setup  0.27  6.52 Source sample_fifo.mem.0.5$DPRAM_COMB3.WRE
    Info: 2.21 ns logic, 4.31 ns routing

## Results

| Run | clk_cap | clk_sig | clk_sys | ooc.sh |
|---|---|---|---|---|
| first, seed 1 | 143.7 | 164.7 | 337.6 | fail |
| registered overflow and tap moves, seed 1 | 161.2 | 157.5 | 353.1 | fail |
| 26163da, seed 1 | 167.3 | 151.4 | 291.7 | fail (clk_sig) |
| 26163da, seed 2 | 153.4 | 169.1 | 339.9 | fail (clk_cap) |
| 26163da, seed 3 | 163.2 | 169.7 | 352.9 | fail (clk_cap) |
| 26163da, seed 4 | 174.9 | 167.4 | 347.5 | pass |

Figures are in MHz. Every seed meets 133 MHz on `clk_sig` and `clk_sys`. `clk_cap` meets 167 MHz on seeds 1 and 4 and misses it on seeds 2 and 3 (153.4 and 163.2 MHz), each time on the write-enable path of `cdc_fifo` above. The utilization is 1,066 LUT4, 211 CCU2C, 12 TRELLIS_DPR16X4 and 966 flip-flops (1,750 TRELLIS_COMB), above the architecture's share of 1,200 LUTs per capture unit.

## What is not timed

The DELAYF, IDDRX2F, ECLKSYNCB and CLKDIVF cells need pads and cannot be placed out of context. The edge clock, the IDDRX2F-to-fabric transfer on `clk_cap`, and the DCO path from its PCLK pin through ECLKSYNCB and CLKDIVF are therefore not timed here. They are timed only in the full-device run, with the pins and the FREQUENCY constraints of the LPF. The crossings between `clk_cap`, `clk_sig` and `clk_sys` are not timed by nextpnr in any run.

## Open

- `clk_cap` misses 167 MHz on two of four seeds because of the write side of `cdc_fifo`. The fix would be in the library, for example a registered full flag computed one entry early, and is left to its owner.
- The unit is about 45 % above its LUT share. The eight 16-bit idle counters and the 45-bit gearbox select are the largest parts and have not been reduced.

## Converter clock logic shortened (1b85296)

The release run at da83745 timed `capture_core` alone at 166.9 MHz on seed 1 (a path from `tap_need` through six LUT levels into the sequencer's enables) and 192.2 MHz on seed 2. In the whole device the capture clocks held the least margin of the image (primary seed 1 `clk_cap_a` 126.0 MHz, routing 6.64 of 7.93 ns from the sequencer into the FIFO's fault bit; golden seed 1 `clk_cap_b` 121.2 MHz, from the frame lane's history through the frame match into the sequencer's enables; primary seeds 3 and 4 from the FIFO's write pointer through its level compare back into the pointer). Three steps followed, each run with the same command as above (out of context, 167 MHz, clk_sig and clk_sys judged at 133 MHz, static placer) on seeds 1 to 4:

1. The frame match registered beside the lane history; the tap move OR and a count-zero flag registered, so the sequencer's decisions start at registers.
2. The idle counters compare against a registered limit less one instead of adding one to every count.
3. The FIFO write port registered once more in `capture_core`; `cdc_fifo` keeps a registered full flag beside its level (this is the library fix that the Open list below names).
4. After the first full-device run of these steps (full-device record): each idle counter stops on a reached flag written with the count instead of comparing the count with the limit in its own enable, and a new limit restarts the counts; the FIFO's full flag is set in reset, so its ready no longer reads the reset net.
5. One tap target register per lane instead of one for all nine.

| Step | seed 1 | seed 2 | seed 3 | seed 4 | TRELLIS_COMB |
|---|---|---|---|---|---|
| release at da83745 | 166.9 | 192.2 | not run | not run | |
| 1 | 177.6 | 187.7 | 181.3 | 188.5 | 1,807 |
| 2 | 183.9 | 177.3 | 187.8 | 176.1 | 1,863 |
| 3 (1b85296) | 181.3 | 175.2 | 188.0 | 185.1 | 1,862 |
| 4 | 185.0 | 191.4 | 179.6 | 186.8 | 1,801 |
| 5 (e2e8480) | 181.5 | 190.6 | 190.3 | 190.8 | 1,784 |

Figures are `clk_cap` in MHz; `clk_sig` was 185.5 to 241.5 MHz and `clk_sys` 222.3 to 315.7 MHz in every run, and every run passed `ooc.sh`. After step 1 the worst path on all four seeds was the idle counter's add-and-compare; after step 3 the paths are 1.48 to 1.65 ns of logic and 3.2 to 4.2 ns of routing (seed 2: from a lane's transition flag through the fault bit into the FIFO level, 5.71 ns). Each registered copy has a simulation check that the capture or library testbench sees fail on a planted fault. After step 5 the seed 1 path runs from a lane's fault flag into the status handshake's enable, 1.48 ns of logic and 4.03 ns of routing (5.51 ns). Whether the whole device gains is measured in the full-device record.
