#!/usr/bin/env python3
# Sliven-WTS model self-tests

import math
import pathlib
import re
import subprocess
import sys
import tempfile
import time

import numpy as np

MODEL_FOLDER = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(MODEL_FOLDER))

import sliven_model as model  # noqa: E402

PACKAGE = MODEL_FOLDER.parent / "rtl" / "sliven_pkg.sv"

# Set each bound one step above the worst of 80 images or 75 parameter sets
IDENTITY_MAX_ERROR = 6
IDENTITY_MIN_PSNR = 71.0
FLOAT_MAX_ERROR = 6
FLOAT_MAX_RMS = 1.25


def report(message):
    print(f"  {message}", flush=True)


# Test images

def natural_image(lines, seed):
    rng = np.random.default_rng(seed)
    column = np.arange(model.LINE_PIXELS)[None, :]
    row = np.arange(lines)[:, None]
    image = 600 + 2.2 * column + 500 * np.sin(column / 37.0 + row / 5.0)
    image = image + 900 * ((column // 97 + row // 6) % 2)
    image = image + rng.normal(0, 60, (lines, model.LINE_PIXELS))
    return np.clip(np.rint(image), 0, model.PIXEL_MAX).astype(np.int64)


def noise_image(lines, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(0, model.PIXEL_MAX + 1, (lines, model.LINE_PIXELS))


def checkerboard(lines, period):
    row = np.arange(lines)[:, None] // period
    column = np.arange(model.LINE_PIXELS)[None, :] // period
    return ((row + column) % 2) * model.PIXEL_MAX


def random_params(rng, bypass=0):
    return {
        "noise_a": int(rng.integers(0, 0x1000)),
        "noise_b": int(rng.integers(0, 0x1000)),
        "bypass": bypass,
        "weights": [int(value) for value in rng.integers(0, 0x41, 64)],
        "boosts": [int(value) for value in rng.integers(0, 0x41, 64)],
    }


# Float model

def without_saturation(frame, params):
    saved = model.sat16
    model.sat16 = lambda value: value
    try:
        return model.filter_frame(frame, params)
    finally:
        model.sat16 = saved


def float_filter(frame, params):
    lines = 4 * (frame.shape[0] // 4)
    frame = frame[:lines].astype(float)
    basis = np.array([[model.dct_norm(k) * math.cos((2 * n + 1) * k * math.pi / 16) for n in range(8)] for k in range(8)])
    taper = np.sin(math.pi * (np.arange(8) + 0.5) / 8)
    window = np.outer(taper, taper)
    weights = np.array(params["weights"], dtype=float).reshape(8, 8) / 16
    boosts = np.array(params["boosts"], dtype=float).reshape(8, 8) / 32
    noise_a = params["noise_a"] / 4096
    noise_b = params["noise_b"] / 16

    # Pad by four on every side and accumulate every block on one canvas
    rows = model.mirror(np.arange(-4, lines + 4), lines)
    columns = model.mirror(np.arange(-4, model.LINE_PIXELS + 4), model.LINE_PIXELS)
    padded = frame[rows][:, columns]
    canvas = np.zeros_like(padded)

    for band in range(lines // 4 + 1):
        previous = None
        for block in range(model.BAND_BLOCKS):
            top = 4 * band
            left = 4 * block
            pixels = padded[top:top + 8, left:left + 8]

            # Keep the coefficients at half the orthonormal scale
            coefficients = basis @ (pixels * window) @ basis.T / 2
            if previous is None:
                previous = coefficients
            energy = (coefficients**2 + previous**2) / 2
            noise = weights * (noise_a * max(coefficients[0, 0], 0.0) + noise_b)
            gain = np.where(energy > noise, (energy - noise) / np.where(energy > 0, energy, 1.0), 0.0)
            scaled = coefficients * gain * boosts
            previous = coefficients

            canvas[top:top + 8, left:left + 8] += (basis.T @ (2 * scaled) @ basis) * window

    result = canvas[4:lines + 4, 4:model.LINE_PIXELS + 4]
    return np.clip(np.floor(result + 0.5), 0, model.PIXEL_MAX)


# Tests

def test_constants_match_package():
    if not PACKAGE.is_file():
        raise AssertionError(f"{PACKAGE} is missing")
    text = PACKAGE.read_text()

    def table(name):
        found = re.search(rf"\b{name}\s*\[[^=]*=\s*'\{{(.*?)\}};", text, re.S)
        assert found, f"{name} not found in the package"
        numbers = re.findall(r"(-?)\s*\d+'s?d(\d+)", found.group(1))
        return np.array([int(sign + digits) for sign, digits in numbers])

    def scalar(name):
        found = re.search(rf"\b{name}\s*=\s*(?:\d+'[sS]?([dh]))?([0-9A-Fa-f]+)\s*;", text)
        assert found, f"{name} not found in the package"
        return int(found.group(2), 16 if found.group(1) == "h" else 10)

    for name, computed in (("DCT_EVEN", model.DCT_EVEN), ("DCT_ODD", model.DCT_ODD), ("WINDOW", model.WINDOW)):
        packed = table(name)
        assert packed.size == computed.size, f"{name} has {packed.size} entries, expected {computed.size}"
        mismatches = np.flatnonzero(packed != computed.ravel())
        assert mismatches.size == 0, f"{name} differs at flat index {mismatches.tolist()}"
        report(f"{name}: {packed.size} entries match")

    assert np.all(np.abs(model.DCT_EVEN) < 2**13) and np.all(np.abs(model.DCT_ODD) < 2**13)
    assert np.all(model.WINDOW >= 0) and np.all(model.WINDOW < 2**14)

    reset = model.reset_params()
    expected = {
        "LINE_PIXELS": model.LINE_PIXELS,
        "BAND_BLOCKS": model.BAND_BLOCKS,
        "NOISE_A_RESET": reset["noise_a"],
        "NOISE_B_RESET": reset["noise_b"],
        "WEIGHT_RESET": reset["weights"][0],
        "BOOST_RESET": reset["boosts"][0],
    }
    for name, value in expected.items():
        assert scalar(name) == value, f"{name} is {scalar(name)} in the package, {value} in the model"
    report(f"{len(expected)} scalars match")


def test_reset_params_pass_image():
    params = model.reset_params()
    for name, frame in (("natural", natural_image(16, 1)), ("noise", noise_image(16, 2)), ("checker 4", checkerboard(16, 4))):
        # Expect a coefficient of 1 or -1 after a 0 to be cleared, since its E rounds down to 0
        coefficients = model.forward_transform(model.analysis_window(model.band_blocks(frame, 2)))
        scaled = model.gain_lanes(coefficients, params)
        previous = np.concatenate([coefficients[:1], coefficients[:-1]])
        cleared = coefficients**2 + previous**2 < 2
        assert np.array_equal(scaled[~cleared], coefficients[~cleared]), f"{name}: lanes change a coefficient with E > 0"
        assert not scaled[cleared].any(), f"{name}: lanes pass a coefficient with E = 0"
        report(f"{name}: lanes pass every coefficient of band 2, {int(np.sum(cleared & (coefficients != 0)))} cleared at E = 0")

        error = model.filter_frame(frame, params) - frame
        peak = int(np.abs(error).max())
        rms = float(np.sqrt(np.mean(error.astype(float) ** 2)))
        psnr = 20 * math.log10(model.PIXEL_MAX / rms) if rms else math.inf
        report(f"{name}: max error {peak}, rms {rms:.3f}, PSNR {psnr:.1f} dB")
        assert peak <= IDENTITY_MAX_ERROR, f"{name}: max error {peak} over {IDENTITY_MAX_ERROR}"
        assert psnr >= IDENTITY_MIN_PSNR, f"{name}: PSNR {psnr:.1f} dB under {IDENTITY_MIN_PSNR}"


def test_float_model_agrees():
    rng = np.random.default_rng(7)
    for trial in range(4):
        params = random_params(rng)

        # Keep to half range, because the float model never clamps and strong boosts saturate bright areas
        frame = 1024 + natural_image(12, 10 + trial) // 2
        output = model.filter_frame(frame, params)
        assert np.array_equal(output, without_saturation(frame, params)), f"trial {trial} saturates"

        error = output - float_filter(frame, params)
        peak = float(np.abs(error).max())
        rms = float(np.sqrt(np.mean(error**2)))
        report(f"trial {trial}: a {params['noise_a']:#06x} b {params['noise_b']:#06x}, max error {peak:.0f}, rms {rms:.3f}")
        assert peak <= FLOAT_MAX_ERROR, f"trial {trial}: max error {peak} over {FLOAT_MAX_ERROR}"
        assert rms <= FLOAT_MAX_RMS, f"trial {trial}: rms {rms:.3f} over {FLOAT_MAX_RMS}"


def test_bypass_returns_input():
    rng = np.random.default_rng(3)
    for lines in (4, 16, 18):
        frame = noise_image(lines, lines)
        output = model.filter_frame(frame, random_params(rng, bypass=1))
        whole = 4 * (lines // 4)
        assert output.shape == (whole, model.LINE_PIXELS), f"{lines} lines gave shape {output.shape}"
        assert np.array_equal(output, frame[:whole]), f"{lines} lines: bypass output differs from the input"
        report(f"{lines} lines: {whole} lines returned unchanged")


def test_saturation_without_overflow():
    params = {"noise_a": 0xFFFF, "noise_b": 0xFFFF, "bypass": 0, "weights": [0xFF] * 64, "boosts": [0xFF] * 64}
    loud = {"noise_a": 0, "noise_b": 0, "bypass": 0, "weights": [0] * 64, "boosts": [0xFF] * 64}
    for period in (1, 2, 4, 8):
        frame = checkerboard(8, period)
        for label, setting in (("full noise", params), ("full boost", loud)):
            native = model.filter_frame(frame, setting)
            exact = model.filter_frame(frame, setting, integer_type=object)
            assert np.array_equal(native, exact), f"period {period}, {label}: int64 and Python ints differ"
            assert native.min() >= 0 and native.max() <= model.PIXEL_MAX
        report(f"period {period}: int64 equals Python ints at full noise and full boost")

    # Confirm that 8-pixel squares at full boost drive Y into saturation
    pixels = model.band_blocks(checkerboard(8, 8).astype(object), 1)
    coefficients = model.forward_transform(model.analysis_window(pixels))
    assert isinstance(coefficients.flat[0], int), "the exact run did not use Python ints"
    scaled = model.gain_lanes(coefficients, loud)
    saturated = int(np.sum((scaled == 32767) | (scaled == -32768)))
    peak = max(abs(value) for value in coefficients.flat)
    report(f"full boost: {saturated} of {scaled.size} coefficients of band 1 saturated, peak X {peak}")
    assert saturated > 0, "full boost did not saturate any coefficient"


def test_files_round_trip():
    rng = np.random.default_rng(5)
    frame = natural_image(8, 4)
    params = random_params(rng)
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        model.write_frame(folder / "frame.hex", frame, ["test frame"])
        model.write_params(folder / "params.hex", params, ["test parameters"])
        assert model.read_params(folder / "params.hex") == params, "parameters differ after a write and a read"
        command = [sys.executable, str(MODEL_FOLDER / "sliven_model.py"), "--frame", str(folder / "frame.hex"),
                   "--params", str(folder / "params.hex"), "--lines", "8", "--out", str(folder / "out.hex")]
        subprocess.run(command, check=True, capture_output=True, text=True)
        lines = (folder / "out.hex").read_text().splitlines()
        pixels = [line for line in lines if not line.startswith("//")]
        assert all(len(line) == 3 for line in pixels), "output lines are not 3 hex digits"
        output = model.read_frame(folder / "out.hex", 8)
    assert np.array_equal(output, model.filter_frame(frame, params)), "command line output differs from the API"
    report(f"{len(pixels)} pixels through the command line match the API")


def test_run_time():
    frame = natural_image(16, 9)
    params = random_params(np.random.default_rng(9))
    start = time.perf_counter()
    model.filter_frame(frame, params)
    elapsed = time.perf_counter() - start
    report(f"1280 x 16 frame in {elapsed:.3f} s")
    assert elapsed < 1.0, f"1280 x 16 took {elapsed:.3f} s"


TESTS = [
    test_constants_match_package,
    test_reset_params_pass_image,
    test_float_model_agrees,
    test_bypass_returns_input,
    test_saturation_without_overflow,
    test_files_round_trip,
    test_run_time,
]


def main():
    failed = []
    for test in TESTS:
        print(f"{test.__name__}", flush=True)
        try:
            test()
        except Exception as error:
            print(f"  FAIL: {type(error).__name__}: {error}", flush=True)
            failed.append(test.__name__)
        else:
            print("  pass", flush=True)
    print(f"{len(TESTS) - len(failed)} of {len(TESTS)} tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
