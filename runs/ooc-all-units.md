# Every unit alone, commit cb319b7

Each unit was synthesized and placed alone at commit cb319b7 with

    OOC_JOBS=4 flow/ooc_all.sh build/s2/ooc 1 2

which runs `flow/ooc.sh` (yosys `read_slang`, `synth_ecp5 -nowidelut`,
nextpnr-ecp5 `--out-of-context --placer static`) on seeds 1 and 2. The target
is a third above the unit's clock: 133 MHz for the 100 MHz clocks, 167 MHz
for the 125 MHz capture and Ethernet clocks. Every unit meets its target on
both seeds. The command ran from a clean export of the commit, and its
summary is `build/s2/ooc/summary.txt` (not kept in the repository).

| Unit | Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|---|
| fft1024 | clk_sig | 133 | 174.9 | 167.4 |
| pair_split | clk_sig | 133 | 179.6 | 175.5 |
| mismatch_corr | clk_sig | 133 | 148.3 | 155.2 |
| power_integ | clk_sig | 133 | 179.4 | 176.4 |
| meas_accum | clk_sig | 133 | 172.0 | 175.9 |
| frame_ctrl | clk_sig | 133 | 181.3 | 193.6 |
| dump_stitch | clk_sig / clk_sys | 133 / 133 | 157.3 / 194.4 | 148.0 / 192.8 |
| capture_core | clk_cap / clk_sig / clk_sys | 167 / 133 / 133 | 180.9 / 214.3 / 232.5 | 179.9 / 203.6 / 215.3 |
| eth_sys | clk_sys | 133 | 159.4 | 153.5 |
| regfile | clk_sig / clk_sys | 133 / 133 | 184.6 / 152.6 | 181.8 / 155.6 |
| adc_align | clk_sys | 133 | 150.2 | 153.1 |
| adc_spi | clk_sys | 133 | 277.9 | 285.2 |
| capture_regs | clk_sys | 133 | 204.8 | 216.8 |
| eth_mac_rx | clk_eth_rx | 167 | 263.1 | 264.2 |
| eth_mac_tx | clk_eth_tx | 167 | 207.0 | 206.7 |
| queue_unit | clk_sys | 133 | 137.2 | 136.2 |

Figures are in MHz.

Against the run at 90ac775, the register file went from 125.9 and 120.6 MHz
to 152.6 and 155.6 MHz in clk_sys (one-hot select, registered strobes,
grouped handshake enables, record `runs/ooc-register-file.md`), `eth_sys`
from 131.7 to 153.5 MHz on seed 2 (receive buffer split per byte lane), and
`adc_spi` was timed alone for the first time. The registered ports of the
system units (record `runs/ooc-system-interfaces.md`) kept every unit above
its target; `queue_unit` is the closest at 137.2 and 136.2 MHz.

## Not run

Seeds 3 and 4 and `reg_decode` alone. The I/O cells cannot be placed out of
context, so the capture units' IDDRX2F and clock chain are timed only in the
whole device. The commits after cb319b7 (measurement unit bin-list load,
readout header register, register file push and bin select, pair split early
flag) were not timed alone.
