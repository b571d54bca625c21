# Context reference model

"""One context of one engine: the timing path followed by the carrier path.

The schedule of contexts never changes a context's output, because every
burst switch drains both loops, so a context is modelled on its own with its
bursts back to back.
"""

from carrier import CarrierModel
from timing import TimingModel


class ContextModel:
    """Bit-exact model of one context, fed 128 samples a burst."""

    def __init__(self, cfg):
        self.cfg = dict(cfg)
        self.timing = TimingModel(cfg.get("timing_kp_shift", 0), cfg.get("timing_ki_shift", 0))
        self.carrier = CarrierModel(cfg)
        self.last_strobes = []
        self.last_status = 0

    def configure(self, cfg):
        """Take a new configuration, read as by the constructor, from the next burst on.

        This is what writing the context's configuration registers does in
        the RTL. The loop state, the frame tracker and a pending message are
        kept.
        """
        self.cfg = dict(cfg)
        self.timing.configure(cfg.get("timing_kp_shift", 0), cfg.get("timing_ki_shift", 0))
        self.carrier.configure(cfg)

    def message(self, tag, modcod, short, pilots, lock):
        """Make a frame-start message pending for this context."""
        self.carrier.message(tag, modcod, short, pilots, lock)

    def run_burst(self, samples):
        """Run one burst of exactly 128 (i, q) samples; return the output symbols."""
        if len(samples) != 128:
            raise ValueError(f"a burst holds 128 samples, got {len(samples)}")
        self.last_strobes = self.timing.run_burst(samples)
        symbols = self.carrier.run_burst(self.last_strobes)
        self.last_status = self.carrier.last_status
        return symbols
