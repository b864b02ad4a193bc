import random
import unittest

import spc_model as spc

EXTRACT_ROWS = [
    ("123456789a", 0, 16, 0, 0, 13330),
    ("123456789a", 4, 8, 0, 0, 65),
    ("123456789a", 0, 16, 1, 0, 4660),
    ("123456789a", 4, 8, 1, 0, 35),
    ("123456789a", 32, 8, 0, 1, -102),
    ("123456789a", 7, 9, 1, 0, 52),
    ("123456789a", 36, 4, 0, 1, -7),
    ("123456789a", 0, 32, 0, 0, 2018915346),
    ("123456789a", 8, 32, 1, 0, 878082202),
    ("ff", 4, 8, 0, 0, 15),
    ("ff", 4, 8, 1, 0, 240),
    ("80", 7, 1, 0, 1, -1),
    ("ffffffffff", 7, 32, 1, 1, -1),
    ("00" * 63 + "a5", 504, 8, 0, 0, 165),
]

SCALE_ROWS = [
    (100, 256, 0, 100),
    (100, 384, -10, 140),
    (1, -1, 0, -1),
    (255, 1, 0, 0),
    (256, 1, 0, 1),
    (-1, 1, 0, -1),
    (-257, 1, 0, -2),
    (3, 85, 0, 0),
    (3, 86, 0, 1),
    (-3, 86, 0, -2),
    (4294967295, 32767, 32767, 8388607),
    (-2147483648, 32767, 0, -8388608),
    (8388607, 256, -1, 8388606),
    (8388607, 256, 1, 8388607),
    (-8388608, 256, -1, -8388608),
    (0, 0, -32768, -32768),
    (0, 0, 32767, 32767),
]

RANGE_ROWS = [
    (-100, -100, 200, False),
    (-101, -100, 200, True),
    (200, -100, 200, False),
    (201, -100, 200, True),
    (5, 5, 5, False),
    (4, 5, 5, True),
    (6, 5, 5, True),
    (0, 1, 0, True),
]

RATE_ROWS = [
    (110, 100, 1010, 1000, 1, False),
    (111, 100, 1010, 1000, 1, True),
    (90, 100, 1010, 1000, 1, False),
    (89, 100, 1010, 1000, 1, True),
    (110, 100, 5, 4294967291, 1, False),
    (115, 100, 5, 4294967291, 1, True),
    (100, 100, 7, 7, 0, False),
    (101, 100, 7, 7, 9, True),
    (131170, 100, 100000, 0, 2, False),
    (131171, 100, 100000, 0, 2, True),
    (8388607, -8388608, 65535, 0, 256, True),
    (8388607, -8388608, 65535, 0, 257, False),
    (0, 65536, 1, 0, 65535, True),
    (0, 65535, 1, 0, 65535, False),
    (0, 100, 0, 1, 1, False),
]

CROSS_ROWS = [
    (256, -256, 0, 2560, 100, 90, False, 2560),
    (256, -256, 0, 2560, 100, 89, True, 2816),
    (-128, 0, -1000, 0, -8, 0, True, 24),
    (256, 256, -51200, 0, 100, 100, False, 0),
    (32767, 32767, 0, 0, 8388607, 8388607, True, 8388607),
    (-32768, -32768, -2147483648, 4294967295, 8388607, 8388607, True, -8388608),
]

SINGLE_FRAME = {
    "writes": [
        (0x1014, 0x00008145),
        (0x4050, 0x01000E00), (0x4054, 0x00010000),
        (0x4058, 0x01000E3C), (0x405C, 0x00010000),
        (0x5050, 0x64000000), (0x5054, 0x00000000),
        (0x5058, 0x00000000), (0x505C, 0x00000000),
    ],
    "beats": [
        (0x1234567800000205, 0x00, 0),
        (0x00000000000000C8, 0xFF, 1),
    ],
    "verdicts": [0x0B05],
    "alerts": [0x0000C800A2345678, 0x00000040B2345678],
    "state": {10: 0x01123456780000C8, 11: 0x0000000000000000},
    "counters": [1, 1, 1, 0, 1, 1, 0, 2, 0, 0],
}

CROSS_FRAMES = {
    "writes": [
        (0x1004, 0x00004141),
        (0x1008, 0x00004281),
        (0x4050, 0x01009E00), (0x4054, 0x00000000),
        (0x40A0, 0x01009E00), (0x40A4, 0x00000000),
        (0x5050, 0x00000000), (0x5054, 0x00000000),
        (0x50A0, 0x00000000), (0x50A4, 0x00000000),
        (0x0100, 0x8014000A),
        (0x0104, 0xFF000100),
        (0x0108, 0x00000000),
        (0x010C, 0x00000A00),
    ],
    "beats": [
        (0x0000006400000001, 0x00, 0), (0x0000000000000064, 0x03, 1),
        (0x000000C800000002, 0x00, 0), (0x000000000000005F, 0x03, 1),
        (0x0000012C00000002, 0x00, 0), (0x0000000000000059, 0x03, 1),
        (0x0000019000000001, 0x00, 0), (0x0000000000000064, 0x01, 1),
        (0x000001F400000001, 0x00, 0), (0x000000000000FFF4, 0x03, 1),
    ],
    "verdicts": [0x0001, 0x0002, 0x0002, 0x0901, 0x0001],
    "alerts": [0x000B00600000012C, 0x00000040A0000190, 0xFF9B0060000001F4],
    "state": {10: 0x01000001F4FFFFF4, 20: 0x010000012C000059},
    "counters": [5, 4, 0, 0, 1, 1, 2, 3, 0, 0],
}

FRAME_KINDS = {
    "writes": [
        (0x1004, 0x00004141),
        (0x1008, 0x00004281),
        (0x4050, 0x01009E00), (0x4054, 0x00000000),
        (0x40A0, 0x01009E00), (0x40A4, 0x00000000),
        (0x5050, 0x00000000), (0x5054, 0x00000000),
        (0x50A0, 0x00000000), (0x50A4, 0x00000000),
    ],
    "beats": [
        (0x1000000100000007, 0x00, 0), (0x0000000000000001, 0xFF, 1),
        (0x0000000200000301, 0xFF, 1),
        (0x0000000300000002, 0x00, 0),
        (0, 0xFF, 0), (0, 0xFF, 0), (0, 0xFF, 0), (0, 0xFF, 0),
        (0, 0xFF, 0), (0, 0xFF, 0), (0, 0xFF, 0), (0, 0xFF, 0),
        (0, 0xFF, 1),
    ],
    "verdicts": [0x1107, 0x2101, 0x4102],
    "alerts": [0x0000008070000001, 0x000000A010000002, 0x000000C020000003],
    "state": {10: 0x0000000000000000, 20: 0x0000000000000000},
    "counters": [3, 0, 0, 0, 0, 3, 0, 3, 0, 0],
}

REGISTER_ROWS = [
    ("read", 0x0000, None, 0x53504301, spc.OKAY),
    ("read", 0x0004, None, 0x02001002, spc.OKAY),
    ("write", 0x0000, 0x12345678, None, spc.OKAY),
    ("read", 0x0000, None, 0x53504301, spc.OKAY),
    ("write", 0x0020, 0x00000001, None, spc.SLVERR),
    ("read", 0x0020, None, 0x00000000, spc.SLVERR),
    ("write", 0x4008, 0xDEADBEEF, None, spc.OKAY),
    ("write", 0x500C, 0x00C0FFEE, None, spc.OKAY),
    ("read", 0x5008, None, 0xDEADBEEF, spc.OKAY),
    ("read", 0x500C, None, 0x00C0FFEE, spc.OKAY),
    ("write", 0x6010, 0x80FFFFFE, None, spc.OKAY),
    ("write", 0x6014, 0x00000010, None, spc.OKAY),
    ("read", 0x6010, None, 0x80FFFFFE, spc.OKAY),
    ("read", 0x6014, None, 0x00000010, spc.OKAY),
    ("write", 0x0100, 0xFFFFFFFF, None, spc.OKAY),
    ("read", 0x0100, None, 0x81FF01FF, spc.OKAY),
    ("read", 0x0008, None, 0x00000000, spc.OKAY),
]


class ArithmeticTest(unittest.TestCase):
    def test_extract(self):
        for payload, start, bits, big_endian, signed, raw in EXTRACT_ROWS:
            with self.subTest(payload=payload, start=start, bits=bits, big_endian=big_endian):
                self.assertEqual(spc.extract(bytes.fromhex(payload), start, bits, big_endian, signed), raw)

    def test_extract_bit_by_bit(self):
        rng = random.Random(7)
        for _ in range(2000):
            payload = bytes(rng.randrange(256) for _ in range(rng.randint(0, 64)))
            bits = rng.randint(1, 32)
            start = rng.randint(0, 511)
            big_endian = rng.randrange(2)
            raw = 0
            for position in range(bits):
                bit = start + position
                byte = payload[bit // 8] if bit // 8 < len(payload) else 0
                if big_endian:
                    raw = (raw << 1) | ((byte >> (7 - bit % 8)) & 1)
                else:
                    raw |= ((byte >> (bit % 8)) & 1) << position
            with self.subTest(payload=payload.hex(), start=start, bits=bits, big_endian=big_endian):
                self.assertEqual(spc.extract(payload, start, bits, big_endian, 0), raw)

    def test_scale(self):
        for raw, scale, offset, value in SCALE_ROWS:
            with self.subTest(raw=raw, scale=scale, offset=offset):
                self.assertEqual(spc.scale_value(raw, scale, offset), value)

    def test_range(self):
        for value, minimum, maximum, fails in RANGE_ROWS:
            with self.subTest(value=value, minimum=minimum, maximum=maximum):
                self.assertEqual(spc.range_fails(value, minimum, maximum), fails)

    def test_rate(self):
        for value, last_value, timestamp, last_timestamp, rate, fails in RATE_ROWS:
            with self.subTest(value=value, last_value=last_value, timestamp=timestamp, rate=rate):
                self.assertEqual(spc.rate_fails(value, last_value, timestamp, last_timestamp, rate), fails)

    def test_cross(self):
        for a, b, c, tol, x, y, fails, alert_value in CROSS_ROWS:
            with self.subTest(a=a, b=b, c=c, tol=tol, x=x, y=y):
                rule = spc.Rule(index=0, coef=(a & 0xFFFF) | ((b & 0xFFFF) << 16), c=c & spc.MASK32, tol=tol)
                rule.slot_value = [x, y]
                self.assertEqual(rule.fails(), fails)
                self.assertEqual(spc.saturate24(rule.total()), alert_value)


class FrameTest(unittest.TestCase):
    def run_scenario(self, scenario):
        model = spc.SpcModel()
        for address, data in scenario["writes"]:
            self.assertEqual(model.write(address, data), spc.OKAY)
        for data, keep, last in scenario["beats"]:
            model.beat(data, keep, last)
        self.assertEqual(model.verdicts, scenario["verdicts"])
        self.assertEqual(sorted(model.alerts), sorted(scenario["alerts"]))
        for index, word in scenario["state"].items():
            self.assertEqual(model.state[index].packed(), word, "state %d" % index)
        self.assertEqual(model.counter_values(), scenario["counters"])

    def test_single_frame(self):
        self.run_scenario(SINGLE_FRAME)

    def test_cross_operands_from_two_frames(self):
        self.run_scenario(CROSS_FRAMES)

    def test_frame_kinds(self):
        self.run_scenario(FRAME_KINDS)


class RegisterTest(unittest.TestCase):
    def test_registers(self):
        model = spc.SpcModel()
        for step, (operation, address, data, expected, response) in enumerate(REGISTER_ROWS):
            with self.subTest(step=step, address=hex(address)):
                if operation == "write":
                    self.assertEqual(model.write(address, data), response)
                else:
                    self.assertEqual(model.read(address), (expected, response))


RESET_ROWS = [
    ("core_reset", [0x0905], 2),
    ("overlapping_reset", [0x1105], 2),
    ("power_up_reset", [0x1100, 0x1105], 0),
]


class ResetTest(unittest.TestCase):
    def test_reset_in_a_frame(self):
        for reset, verdicts, discarded in RESET_ROWS:
            with self.subTest(reset=reset):
                model = spc.SpcModel()
                for address, data in SINGLE_FRAME["writes"]:
                    model.write(address, data)
                model.beat(0x1234567800000205, 0x00, 0)
                model.beat(0, 0xFF, 0)
                getattr(model, reset)()
                model.beat(0, 0xFF, 0)
                model.beat(0, 0xFF, 1)
                model.beat(0x1234567900000205, 0xFF, 1)
                self.assertEqual(model.verdicts, verdicts)
                self.assertEqual(model.read(0x0064), (discarded, spc.OKAY))


if __name__ == "__main__":
    unittest.main()
