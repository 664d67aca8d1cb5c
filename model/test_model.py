import filecmp
import os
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
