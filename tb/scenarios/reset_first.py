import math
from fractions import Fraction

from vpkt_scen import RESET_BITS, SPI_HALF_NS, Flow, Scenario, flow_address, register, ring_layout

OSC_PPM = 2.5
PERIOD_NS = 100000
LINES = 3
K = 2
SPACING_NS = 10000
FLOWS = [(0, 0, 4), (1, 1, 5), (2, 2, 6), (3, 3, 3)]
FRAMES = 15
RESET_AFTER_TURN_NS = 7300    # past the builder's window after the turns, before the next ones
CARD_QUIET_FRAMES = 3         # a card on a quiet link trains again in about 180 us

# Each reset alone, in the frame given, and what is placed on its release.
RESETS = [("card0", 1, "port"), ("card1", 2, "port"), ("card2", 3, "port"), ("card3", 4, "port"),
          ("egress", 5, "port"), ("core", 6, "refused_write"), ("core", 7, "first"), ("core", 8, "early"),
          ("sched", 9, "first"), ("sched", 10, "early"), ("time", 12, "first"), ("time", 13, "early")]

# Placed reads and the value a taken read returns (None where only a refusal is wrong).
READS = {"core": ("FLOW.PACKETS", 0, 0), "sched": ("SLOT_COUNT", None, None),
         "time": ("STEER_INC_NS", None, 128)}

# RESET ALIGNMENT
# The last SCLK edge of every RESET_CTRL write falls WRITE_PHASE_NS after oscillator
# rising edge n, counted from the first at 20 ns, with n a multiple of 4. The scheduler
# clock comes back to the oscillator's phase every fourth edge, so every reset sees the
# same phase of each clock that the PLLs make. The run has no oscillator start phase and
# no PLL phase seed, which the figures below assume.
HOLD = 100                     # RESET_HOLD, oscillator cycles
CORE_NS = 8.0
DECODE_STAGES = 2              # registered address stages of the core decoder

# A write's pulse toggles the handshake into the oscillator domain on core edge
# DECODE_STAGES + 6 after its last SCLK edge. The write is placed so that this core edge
# comes one core cycle before oscillator edge n + 2, because a toggle on the oscillator
# edge itself could be taken on either side of it.
WRITE_PHASE_NS = 28.0 - DECODE_STAGES * CORE_NS
STRETCH_EDGES = 5              # the stretcher rises on edge n + 5 and falls on n + 5 + HOLD
RELEASE_NS = {"core": 24.0, "sched": 32.0, "time": 30.0}     # stretcher fall to the domain release
LINK_UP_NS = {"sched": 96.0, "time": 96.0}                   # stretcher fall to the bridge link up
LAUNCH_EDGE = {0x02: 64, 0x03: 24}
TAKE_LEAD_NS = (DECODE_STAGES + 2.5) * CORE_NS   # taken on core edge DECODE_STAGES + 3 after launch


def osc_half():
    return 20.0 / (1.0 + OSC_PPM * 1e-6)


def osc_edge(index):
    return (2 * index + 1) * osc_half()


def aligned_reset(scn, domain, not_before):
    """Writes RESET_CTRL on the alignment grid and returns the stretcher's rise and fall."""
    index = math.ceil((not_before - WRITE_PHASE_NS) / (2 * osc_half()))
    index += -index % 4
    start = osc_edge(index) + WRITE_PHASE_NS - SPI_HALF_NS - 63 * 2 * SPI_HALF_NS
    if start < scn.spi_free:
        raise ValueError(f"reset_first: the {domain} reset at {start:.0f} ns meets the transfer before it")
    scn.write_reg("RESET_CTRL", 1 << RESET_BITS[domain], at=start)
    return osc_edge(index + STRETCH_EDGES), osc_edge(index + STRETCH_EDGES + HOLD)


def placed_access(scn, command, address, take_ns, note):
    """A transfer whose request the core decoder takes in the cycle that starts at take_ns."""
    launch = take_ns - TAKE_LEAD_NS
    start = launch - SPI_HALF_NS - (LAUNCH_EDGE[command] - 1) * 2 * SPI_HALF_NS
    if start < scn.spi_free:
        raise ValueError(f"reset_first: {note} at {start:.0f} ns meets the transfer before it, "
                         "RESET_HOLD is too short")
    scn.spi_transfer(command, address, 0, at=start, note=note)
    return len(scn.spi) - 1


def build():
    scn = Scenario("reset_first", 0, osc_ppm=OSC_PPM, card_ppm=(-10.0, 25.0, 5.0, -40.0),
                   card_skew=((0, 1, 0), (0, 0, 2), (1, 0, 0), (0, 3, 0)))
    scn.boot()
    scn.write_reg("RESET_HOLD", HOLD)

    # TRAFFIC
    flows = []
    for index, (card, slot, group) in enumerate(FLOWS):
        F = 48 * group
        scn.set_receiver(index, 1, 8000)
        flows.append(Flow(index, card, slot, group, F, K * F, LINES, PERIOD_NS, SPACING_NS, 0,
                          first_frame=4000, mask=1 << index, ring_slots=8))
    ring_layout(flows)
    commit_ns = scn.plan_commit(flows)
    start = commit_ns + 30000
    for flow in flows:
        flow.first_start = Fraction(start + 400 * flow.index)
    scn.stage(flows)
    scn.commit(commit_ns)
    scn.stage([], receivers=[])
    for flow in flows:
        for n in range(FRAMES):
            scn.frame_lines(flow, flow.first_frame + n, lead_ns=12000)

    # RESETS
    # Each starts in the gap after the third turn of its frame, where no packet of any
    # flow is still being built.
    expect = []
    for domain, frame, kind in RESETS:
        turn = start + frame * PERIOD_NS + 2 * SPACING_NS + 3 * 400
        rise, fall = aligned_reset(scn, domain, scn.tb_time(turn + RESET_AFTER_TURN_NS))
        item = {"domain": domain, "kind": kind, "write": len(scn.spi) - 1,
                "stretch": [round(rise, 3), round(fall, 3)]}
        if domain in RELEASE_NS:
            item["release"] = round(fall + RELEASE_NS[domain], 3)

        if domain.startswith("card"):
            # The card's own lines stop for whole frames while it trains again, so that
            # its return meets no line and no turn waits on a line that is not sent.
            quiet_end = scn.tb_time(start + (frame + CARD_QUIET_FRAMES) * PERIOD_NS) - 14000
            scn.clear_window(rise - 1000, quiet_end, cards=[int(domain[4])])

        elif kind == "refused_write":
            # A shadow write of a disabled flow, which would leave the table as it is.
            launch = (rise + fall) / 2
            scn.write(flow_address(31, "CTRL"), 0, at=launch - SPI_HALF_NS - 63 * 2 * SPI_HALF_NS,
                      note="refused write")
            item["access"] = len(scn.spi) - 1
            scn.read_reg("ACCESS_STATUS", at=fall + RELEASE_NS["core"] + 200)
            item["status_read"] = len(scn.spi) - 1
            scn.write_reg("ACCESS_STATUS", 0xFF)

        elif kind in ("first", "early"):
            name, index, value = READS[domain]
            address = register(name, index) if index is not None else register(name)
            if domain == "core":
                take = fall + RELEASE_NS["core"]
            else:
                # the bridge decides on the core edge after the decoder has taken the request
                take = fall + LINK_UP_NS[domain] - CORE_NS
            if kind == "early":
                take -= CORE_NS
            item["access"] = placed_access(scn, 0x03, address, take, f"{kind} {domain}")
            if value is not None:
                item["value"] = value
            scn.read_reg("ACCESS_STATUS")
            item["status_read"] = len(scn.spi) - 1
            scn.write_reg("ACCESS_STATUS", 0xFF)
        scn.read_reg("ID")
        expect.append(item)

    end = start + (FRAMES - 1) * PERIOD_NS + LINES * K * SPACING_NS + 3000
    scn.commit(end)
    scn.read_counters(flows, at=scn.tb_time(end) + 10000, names=("PACKETS", "MUTE_SKIPS", "MISSING"))
    scn.duration_ns = scn.spi_free + 2000
    scn.checks = {"mute_skips": True, "runs": 3, "bound": True, "first_access": expect, "reset_hold": HOLD}
    return scn
