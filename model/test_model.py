import filecmp
import os
import random
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import inb_model as model  # noqa: E402


def config(**fields):
    return model.Config(model.Config.pack(**fields))


class DetectorTest(unittest.TestCase):
    def setUp(self):
        self.config = config(erase_enable=1, clip_enable=1, ke=0x40, kc=0x20, kl=0x18, emin=100)
        self.mean = 200 << 8
        self.power = 40000 << 4

    def test_erase(self):
        out, erased, clipped, ec = model.detect(self.config, self.mean, self.power, 250, -200)
        self.assertEqual((out, erased, clipped, ec), ((0, 0), 1, 0, 450))

    def test_clip(self):
        out, erased, clipped, ec = model.detect(self.config, self.mean, self.power, 350, 10)
        self.assertEqual((out, erased, clipped, ec), ((300, 10), 0, 1, 310))

    def test_below_floor(self):
        out, erased, clipped, _ = model.detect(self.config, 0, 0, -90, 5)
        self.assertEqual((out, erased, clipped), ((-90, 5), 0, 0))

    def test_update(self):
        self.assertEqual(model.update_statistics(self.mean, self.power, 450), (53200, 721250))

    def test_update_rounds_down(self):
        self.assertEqual(model.update_statistics(100, 100, 0), (96, 96))

    def test_lag_of_eight(self):
        settings = config(erase_enable=1, ke=16, kl=255)
        _, blanked, _, erased, _ = model.pass_zero(settings, (0, 10000 << 4), [(99, 0)] * 12)
        self.assertEqual(blanked, [0] * 9 + [1] * 3)
        self.assertEqual(erased, 3)


class SlicerTest(unittest.TestCase):
    def test_qam16(self):
        values = (200, 199, 0, -1, -200, -201)
        levels = [model.slice_level(v, 1, 100) for v in values]
        self.assertEqual(levels, [3, 1, 1, -1, -1, -3])

    def test_qpsk(self):
        self.assertEqual([model.slice_level(v, 0, 100) for v in (0, -1, 5000)], [1, -1, 1])


class EqualizerTest(unittest.TestCase):
    def test_sum(self):
        y = model.equalize([(16384, 0), (0, 8192)], [(100, 40), (-60, 20)])
        self.assertEqual(y, (90, 10))

    def test_saturation_and_floor(self):
        self.assertEqual(model.equalize([(32767, 0)] * 2, [(32767, 0)] * 2), (32767, 0))
        self.assertEqual(model.equalize([(8192, 0)], [(-3, 0)]), (-2, 0))


class ReconstructionTest(unittest.TestCase):
    def test_sum(self):
        h = [(400, 0), (0, 0), (100, -200)] + [(0, 0)] * 5
        levels = [(1, -1), (0, 0), (3, 1)] + [(0, 0)] * 5
        self.assertEqual(model.reconstruct(h, levels), (225, -225))

    def test_context_decisions(self):
        settings = config(delay=1, iterations=1)
        w = [(0, 0)] * 8
        h = [(4 * (i + 1), 0) for i in range(8)]
        context = model.Context(bits=[0] * 13 + [1], levels=[(1, 1), (3, -1), (-3, 1), (-1, -1)])
        x = [(7, 7)] * 256
        blanked = [1] + [0] * 255
        symbols, levels, out, _ = model.equalizer_pass(settings, w, h, 6, context, x, blanked)
        self.assertEqual(out[0], (4, -4))
        self.assertEqual(out[1], (7, 7))
        self.assertEqual([s[0] for s in symbols[:4]], [1, 1, 1, 0])
        self.assertEqual(levels[0], (1, 1))

    def test_context_repair(self):
        # D = 3: samples -2 and -1 take symbol 0 and the context's k = -1 to -3
        settings = config(delay=3, iterations=2)
        w = [(0, 0)] * 8
        h = [(4 * (i + 1), 0) for i in range(8)]
        samples = [(5, 5)] * 14
        context = model.Context(samples=samples, bits=[0] * 11 + [1, 1, 1],
                                levels=[(1, 1), (3, -1), (-3, 1), (-1, -1)])
        x = [(7, 7)] * 256
        blanked = [0] * 256
        _, _, _, after = model.equalizer_pass(settings, w, h, 6, context, x, blanked)
        self.assertEqual(after.samples[12:], [(4, -4), (4, -4)])
        self.assertEqual(after.samples[11], (5, 5))
        self.assertEqual(after.bits, context.bits)
        _, _, _, before = model.equalizer_pass(settings, w, h, 6, context, x, blanked, False)
        self.assertEqual(before.samples, samples)

    def test_fourth_decision_at_delay_zero(self):
        settings = config(delay=0, iterations=1)
        w = [(0, 0)] * 8
        h = [(0, 0)] * 7 + [(400, 0)]
        context = model.Context(levels=[(1, -1), (0, 0), (0, 0), (0, 0)])
        x = [(7, 7)] * 256
        blanked = [1] + [0] * 255
        _, _, out, _ = model.equalizer_pass(settings, w, h, 4, context, x, blanked)
        self.assertEqual(out[0], (100, -100))
        _, _, out, _ = model.equalizer_pass(settings, w, h, 4, context, x, blanked, False)
        self.assertEqual(out[0], (0, 0))


def chained_blocks(settings, taps, repair, seed=5, blocks=2, commit=False):
    """Passes of consecutive blocks of one channel with random taps and samples, blanked at
    samples 248 to 255 and 0 to 7; returns every block's symbols and the context after each pass."""
    rng = random.Random(seed)
    w = [(rng.randint(-6000, 6000), rng.randint(-6000, 6000)) for _ in range(8)]
    h = [(rng.randint(-900, 900), rng.randint(-900, 900)) for _ in range(8)]
    context = model.Context()
    symbols = []
    contexts = []
    for block in range(blocks):
        if commit and block > 0:
            h = [(rng.randint(-900, 900), rng.randint(-900, 900)) for _ in range(8)]
        x = [(rng.randint(-3000, 3000), rng.randint(-3000, 3000)) for _ in range(256)]
        blanked = [int(n < 8 or n >= 248) for n in range(256)]
        for _ in range(settings.iterations):
            contexts.append(context)
            result, levels, x, context = model.equalizer_pass(
                settings, w, h, taps, context, x, blanked, repair)
        symbols.append(result)
        context = model.Context(x[-14:], blanked[-14:], levels[-4:])
    return symbols, contexts


class ChainTest(unittest.TestCase):
    def test_delay_one_needs_no_repair(self):
        settings = config(delay=1, iterations=3)
        for taps in (4, 8):
            self.assertEqual(chained_blocks(settings, taps, True)[0],
                             chained_blocks(settings, taps, False)[0])

    def test_delay_seven_repairs_what_windows_reach(self):
        settings = config(delay=7, iterations=2)
        for taps, first in ((4, 12), (8, 8)):
            _, contexts = chained_blocks(settings, taps, True)
            stored, repaired = contexts[2].samples, contexts[3].samples
            self.assertEqual(repaired[:first], stored[:first])
            for n in range(first, 14):
                self.assertNotEqual(repaired[n], stored[n], "context sample %d" % (n - 14))

    def test_sample_minus_delay_kept_after_commit(self):
        # a new channel estimate would give sample -D a new value, but only -D+1 to -1 are written
        settings = config(delay=2, iterations=2)
        _, contexts = chained_blocks(settings, 4, True, commit=True)
        self.assertEqual(contexts[3].samples[:13], contexts[2].samples[:13])
        self.assertNotEqual(contexts[3].samples[13], contexts[2].samples[13])

    def test_delay_change_places_context_decisions_by_new_delay(self):
        # through h_7 sample -1 reads position -8, symbol 127 of the previous block at D = 7 and
        # symbol 126 at D = 5, while D = 0 repairs nothing
        w = [(0, 0)] * 8
        h = [(0, 0)] * 7 + [(4, 0)]
        context = model.Context(bits=[0] * 13 + [1], levels=[(1, 1), (3, -1), (-3, 1), (-1, 3)])
        x = [(7, 7)] * 256
        blanked = [0] * 256
        samples = {}
        for delay in (0, 5, 7):
            settings = config(delay=delay, iterations=2, modulation=1)
            _, _, _, after = model.equalizer_pass(settings, w, h, 4, context, x, blanked)
            samples[delay] = after.samples[13]
        self.assertEqual(samples, {0: (0, 0), 5: (-3, 1), 7: (-1, 3)})

    def test_single_iteration_has_no_effect(self):
        for delay in range(8):
            settings = config(delay=delay, iterations=1)
            self.assertEqual(chained_blocks(settings, 4, True, seed=delay, blocks=3)[0],
                             chained_blocks(settings, 4, False, seed=delay, blocks=3)[0])

    def test_repair_changes_symbol_zero(self):
        settings = config(delay=4, iterations=2)
        with_repair, _ = chained_blocks(settings, 4, True)
        without, _ = chained_blocks(settings, 4, False)
        self.assertEqual(with_repair[0], without[0])
        self.assertNotEqual(with_repair[1][0], without[1][0])


class BlockTest(unittest.TestCase):
    def test_drop_without_coefficients(self):
        engine = model.InbModel()
        for n in range(256):
            engine.push_sample(2, n, 0)
        self.assertEqual((engine.symbols(), engine.dropped), ([], 1))

    def test_order_of_full_halves(self):
        engine = model.InbModel()
        for channel in (0, 1):
            engine.set_coefficients(channel, [0] * 8)
        for n in range(255):
            engine.push_sample(0, 0, 0)
        for n in range(256):
            engine.push_sample(1, 0, 0)
        engine.push_sample(0, 0, 0)
        channels = [s[0] for s in engine.symbols()]
        self.assertEqual(channels, [1] * 128 + [0] * 128)


class GeneratorTest(unittest.TestCase):
    def test_deterministic(self):
        generator = os.path.join(os.path.dirname(os.path.abspath(__file__)), "gen_cases.py")
        with tempfile.TemporaryDirectory() as first, tempfile.TemporaryDirectory() as second:
            for folder in (first, second):
                subprocess.run([sys.executable, generator, "--out", folder], check=True,
                               stdout=subprocess.DEVNULL)
            for case in sorted(os.listdir(first)):
                names = sorted(os.listdir(os.path.join(first, case)))
                self.assertEqual(names, sorted(os.listdir(os.path.join(second, case))))
                _, mismatch, errors = filecmp.cmpfiles(
                    os.path.join(first, case), os.path.join(second, case), names, shallow=False)
                self.assertEqual(mismatch + errors, [])


if __name__ == "__main__":
    unittest.main()
