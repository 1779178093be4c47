# clock-domain crossings of tcm_chip and their schemes

# Gray pointers and counts
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_fifo.wr_ptr_gray", "u_core.u_in_fifo.rd_ptr_gray", "u_core.u_reorder.finished_gray", "u_core.u_reorder.freed_gray"]
reason = "The input FIFO pointers and the counts of finished and freed reorder slots are registered Gray codes, and each bit has its own two-flop synchronizer. Each moves by one step at a time. A reorder slot is counted only after the last word of its block is written, and in block order."

# status levels into the core domain
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.overflow_link", "u_core.u_link_tx.stream_sent", "u_core.u_rst.link_toggle"]
reason = "These are registered link-domain levels, each through a two-flop synchronizer on core_clk. The overflow and stream-sent flags are sticky until the next datapath reset, and the link toggle only has to be seen moving by the stopped-clock watchdog."

# SPI handshake and chip select
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.request", "u_core.u_spi.acknowledge", "spi_cs_n"]
to = ["u_core.u_spi.u_request_sync.u_stage1", "u_core.u_spi.u_acknowledge_sync.u_stage1", "u_core.u_spi.u_cs_sync.u_stage1"]
reason = "The SPI request toggle goes to the core domain and the acknowledge toggle comes back. Each is registered and changes once per access, so its next change is at least a frame later. spi_cs_n goes to the core domain only to arm the SPI front end after rst_n."

# datapath reset acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_rst.u_link_dp_rst.u_sync.u_stage2"]
to = ["u_core.u_rst.u_link_dp_ack.u_stage1"]
reason = "The link part of the datapath reset comes back to the core domain through a two-flop synchronizer, and the core part leaves reset only after it has seen the link part in reset."

# port B clock mux handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_reorder.u_portb_mux.clk0_enable", "u_core.u_reorder.u_portb_mux.clk1_enable"]
gated_by = ["u_core.u_mbist.portb_core_sel"]
reason = "Each enable of the glitch-free mux is a register on the falling edge of its own clock and reaches the other side through a two-flop synchronizer. The select gates each request, and it changes only at the two ends of the port B BIST phase, while the enable beside it in the request is steady, so only one input of a request gate moves at a time."

# datapath reset between the domains
[[crossing]]
scheme = "reset"
from = ["u_core.u_rst.core_dp_active", "u_core.u_rst.u_link_dp_rst.u_sync.u_stage2"]
reason = "The datapath reset crosses between core and link only into reset synchronizers. The core part asserts the link part's stage and the link-side stages of the input FIFO and the reorder buffer at once, and the link part asserts the core-side stages of both buffers. Each stage releases two edges of its own clock later."

# port B clock mux clear
[[crossing]]
scheme = "reset"
from = ["u_core.u_rst.u_core_rst.u_sync.u_stage2", "u_core.u_mbist.portb_core_sel", "u_core.u_rst.link_stopped"]
to = ["u_core.u_reorder.u_portb_mux.*"]
reason = "The link side of the port B clock mux is cleared from the core domain by the core reset, and by the select together with link_stopped when link_clk has stopped during BIST. At the core reset's release only the first synchronizer stage sees a 1 at its input, and at the other releases the request into the link side is 0, so no later stage and not the enable can change on that edge."

# input FIFO words
[[crossing]]
scheme = "qualified"
from = ["u_core.u_in_fifo.entry"]
to = ["u_core.u_splitter.symbols"]
reason = "The splitter takes the entry under the read pointer only while the read pointer differs from the synchronized write pointer, which moves on the link edge that writes the entry. The write side does not write that entry again until the read pointer has passed it and come back through its own synchronizer."

# SPI register access
[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.reg_write", "u_core.u_spi.reg_addr", "u_core.u_spi.reg_wdata"]
reason = "The access is held in SPI registers from the edge that toggles the request until the next frame's access, and the core uses it only in the cycle after the synchronized request has changed."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.read_hold"]
to = ["u_core.u_spi.out_shift", "u_core.u_spi.spi_miso"]
reason = "read_hold is loaded with the register value in the cycle that toggles the acknowledge and then held until the next access. The front end loads it for the data byte only when the synchronized acknowledge matches its request, and loads 0 otherwise."

# stream configuration
[[crossing]]
scheme = "static"
from = ["u_core.u_regs.length", "u_core.u_regs.rate"]
to = ["u_core.u_link_rx.*", "u_core.u_link_tx.*"]
reason = "LENGTH and RATE take writes only while CTRL.SOFT_RESET is set, and each such write comes in a later SPI frame than the one that set it, when the link part of the datapath is already in reset. Their link-side copies load only outside that reset, which ends at least a frame after the last write."

# port B BIST side in func
[[crossing]]
scheme = "static"
modes = ["func"]
from = ["u_core.u_reorder.u_ram.b_macro_bist_*"]
to = ["u_core.u_reorder.u_ram.u_macro"]
reason = "In func port B runs on link_clk, its BIST bundle registers stay steady and B_BIST_EN is 0, so the macro ignores the BIST pins. The BIST terms of port B's clock gate and read flag and the port B term of the fail flag are held by func's constants on the BIST enables, so no crossing reaches them. In a BIST run the bundle moves only after the mux has put port B on core_clk, which the bist mode times."

# port B read registers in func
[[crossing]]
scheme = "other"
modes = ["func"]
from = ["u_core.u_reorder.u_ram.u_local_rst.u_stage2"]
to = ["u_core.u_reorder.u_ram.b_dout", "u_core.u_reorder.u_ram.b_read_pending"]
reason = "The port B read registers run on link_clk but take the wrapper's core-domain reset stage, so that BIST can test port B while link_clk has stopped. rst_n leaves CTRL.SOFT_RESET set, so at every release of that stage the link transmitter is still in reset and rd_men is 0. b_read_pending then has 0 at its input and the clock gate of b_dout is shut."

# port B functional side in bist
[[crossing]]
scheme = "other"
modes = ["bist"]
from = ["u_core.u_link_tx.rd_men", "u_core.u_link_tx.rd_addr", "u_core.u_reorder.u_ram.b_dout"]
to = ["u_core.u_reorder.u_ram.u_macro", "u_core.u_link_tx.word"]
reason = "In bist port B runs on core_clk while the link transmitter stays on link_clk. BIST holds the datapath in soft reset for its whole run, so rd_men and rd_addr stay 0 and word never loads, and the macro also ignores B_MEN, B_REN and B_ADDR while B_BIST_EN is 1. Port B's clock gate and read flag follow BIST alone: bist's constant on B_BIST_EN masks rd_men there, so no crossing reaches them."

# SPI front-end resets
[[crossing]]
scheme = "other"
from = ["rst_n", "u_core.u_spi.armed"]
to = ["u_core.u_spi.*"]
reason = "The SPI domain takes rst_n without a synchronizer, and its front end is also reset while spi_cs_n is high or armed, a core register, is low. At a release by rst_n the bit counter is below its command edge, so the held access and the request keep their values, and the acknowledge synchronizer sees 0 because the core is still in reset. armed rises only while spi_cs_n is high, which lasts at least one spi_sck period against the three core cycles that armed takes. For a frame under way, armed keeps the spi_cs_n sample taken one core cycle before the core's reset synchronizer sees rst_n high. It lets the frame through only if spi_cs_n fell less than one core period, the spi_cs_n bound and the skew before rst_n rose, and rst_n is bounded to the front end's reset pins so that its release still comes before the frame's first rising spi_sck edge, half a period after spi_cs_n fell. The frame is then served whole. Otherwise armed falls a few core cycles after spi_cs_n and clears the front end again long before its command edge, and the frame is ignored."

# chip reset
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "rst_n clears every domain at once and is released in each through a two-flop reset synchronizer, whose stages pass a constant 1. Elsewhere it reaches only the reset pins of the datapath reset stages, and the test-mode bypass of every stage, a library mux that test_mode holds on the synchronized reset in function."
