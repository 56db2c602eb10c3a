import random
from pathlib import Path

import basic

SEED = 4711
VARIANTS = 4
CARD_CLOCK_NS = 2 * 1000.0 / 600.0      # forwarded card clock, one period
OSC_NS = 40.0


class PhasedRun:
    """The basic plan with its own clock rates, start phases and PLL phase seed."""

    def __init__(self, plan, card_phase, osc_phase, pll_seed):
        self.plan = plan
        self.card_phase = card_phase
        self.osc_phase = osc_phase
        self.plusargs = [f"+pll_phase_seed={pll_seed}"]

    def __getattr__(self, name):
        return getattr(self.plan, name)

    def save(self, run_dir):
        run_dir = Path(self.plan.save(run_dir))
        for card, phase in enumerate(self.card_phase):
            path = run_dir / f"card{card}.cfg"
            path.write_text(path.read_text().rstrip("\n") + f" {phase:.3f}\n")
        path = run_dir / "timing.cfg"
        path.write_text(path.read_text().rstrip("\n") + f" {self.osc_phase:.3f}\n")
        (run_dir / "phases.txt").write_text(
            f"osc {self.plan.osc_ppm:.3f} ppm phase {self.osc_phase:.3f} ns, {self.plusargs[0]}\n"
            + "".join(f"card {card} {self.plan.cards[card]['ppm']:.3f} ppm phase {phase:.3f} ns\n"
                      for card, phase in enumerate(self.card_phase)))
        return run_dir


def build(variant=0):
    if not 0 <= variant < VARIANTS:
        raise ValueError(f"phases has variants 0 to {VARIANTS - 1}")
    draw = random.Random(SEED * 1000 + variant)
    plan = basic.build()
    plan.name = "phases" if variant == 0 else f"phases:{variant}"

    # One card runs at exactly the oscillator's rate, so its phase holds for the whole run.
    still = draw.randrange(4)
    for card in range(4):
        plan.cards[card]["ppm"] = 0.0 if card == still else round(draw.uniform(-100.0, 100.0), 3)
    plan.osc_ppm = round(draw.uniform(-8.0, 8.0), 3)
    card_phase = [draw.uniform(0.0, CARD_CLOCK_NS) for _ in range(4)]
    osc_phase = draw.uniform(0.0, OSC_NS)
    pll_seed = draw.randrange(1, 1 << 31)
    return PhasedRun(plan, card_phase, osc_phase, pll_seed)
