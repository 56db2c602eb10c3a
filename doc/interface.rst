Interface
=========

The host sees the packetizer through an SPI port and an interrupt. The cards and the bridge see it through their links, whose formats are in the specification. This document gives every top-level port, the SPI protocol and timing, every register, and the outcome wherever two requests can meet on one address or resource.

Ports
-----

Balls and banks are in the pin plan, which is frozen. Only the true side of each differential pair is a port of the design.

==================  =====  ==========  =========  ==========================================
Port                Dir    Standard    Clock      Function
==================  =====  ==========  =========  ==========================================
card0_clk..3        in     LVDS        own        forwarded 300 MHz clock of each card
card0_lane[2:0]..3  in     LVDS        card       600 Mb/s lanes, 8b/10b
egress_lane[15:0]   out    LVDS        egress     600 Mb/s lanes, 8b/10b
egress_clk[1:0]     out    LVDS25E     egress     150 MHz forwarded clocks
bridge_pause        in     LVCMOS25    async      bridge back-pressure, high to pause
osc_25m             in     LVCMOS33    own        25 MHz oscillator
ref_10m             in     LVCMOS33    own        10 MHz reference
pps_in              in     LVCMOS33    async      one pulse per second, rising edge on time
spi_sclk            in     LVCMOS33    own        SPI clock, up to 25 MHz
spi_cs_n            in     LVCMOS33    spi        SPI select
spi_mosi            in     LVCMOS33    spi        SPI data in
spi_miso            out    LVCMOS33    spi        SPI data out
host_irq_n          out    LVCMOS33    async      interrupt, low while any enabled flag is set
board_rst_n         in     LVCMOS33    async      board reset
==================  =====  ==========  =========  ==========================================

SPI protocol
------------

The port works in SPI mode 0 (data sampled on the rising edge of ``spi_sclk`` and changed on the falling edge), most significant bit first, at up to 25 MHz. Every access is one transfer of eight bytes with ``spi_cs_n`` low.

=====  ================  ==========================================================
Byte   MOSI              MISO
=====  ================  ==========================================================
0      command           low byte of ACCESS_STATUS before this access
1-2    word address      zero
3      turnaround        zero
4-7    write data        read data
=====  ================  ==========================================================

The command is 0x02 for a write and 0x03 for a read. A read is launched on the last address edge and its data must be back within the turnaround byte (320 ns at 25 MHz). A read that is not answered in time returns 0xFFFFFFFF and sets the read-timeout flag. A write is launched on the last data edge and takes effect whether or not ``spi_cs_n`` rises at once. A transfer cut short before the last data edge has no effect. Between transfers ``spi_cs_n`` must be high for at least 200 ns, so that the previous request has crossed into the core.

The ACCESS_STATUS flags, and the status byte that shows them, are cleared only by ``board_rst_n`` and by a host write of ones to ACCESS_STATUS. They survive every domain reset and a loss of the core PLL lock. A refused access sets its flag at once, and the status byte of a later transfer shows it.

Registers
---------

The register tables are generated from the register description and are in the register reference. Every address is a 32-bit word address.

Concurrent requests
-------------------

========================================================  ================================================================================
Requests that meet                                        Outcome
========================================================  ================================================================================
host clear and hardware increment of one counter           The counter reads 1 afterwards. The increment is kept.
read of a 48-bit byte counter                              Reading the low word latches the high word, which the next read of the high word returns.
read of scheduling or time-of-day time                     Reading the high word latches the low word and the fraction.
shadow write during a commit                               Refused with the busy flag, from the commit write until the core has passed the COMMIT record.
commit against decisions in flight                         Decisions made before the commit slot carry the old bank and are built with it. The order is fixed by the decision stream.
two commits before the first is taken                      The second commit time replaces the first, and one commit is taken.
commit time already passed                                 The commit is taken at the next slot.
two flows due in one slot                                  The one with the smaller next-send time is sent. Equal times go to the first flow at or after the rotating index.
a send and a skip in one slot                              Both are made, for different flows. A flow is never picked for both.
ready record and a SKIP for the same flow                  The newest ready tag is kept. The skip drops only fragments at or before its own tag.
register access to a domain in reset                       Refused with the domain-in-reset flag. A read returns 0xFFFFFFFF.
register access while the core PLL is unlocked             Dropped, and a read returns 0xFFFFFFFF. One dropped access sets the domain-in-reset flag after relock, and a read that was the only access in the loss also sets the read-timeout flag. Two accesses dropped in one loss cancel and set no in-reset flag.
RESET_HOLD write and RESET_CTRL write                      A RESET_CTRL write holds its domains in reset for the RESET_HOLD value written before it.
RESET_CTRL write to the core's own reset                   The write completes, then the core is reset. Its acknowledgement is the last action before the reset.
========================================================  ================================================================================
