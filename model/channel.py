import numpy as np

SCALE = 8.0
THRESHOLD_DB = 6.5


def noise_deviation(ebn0_db, rate):
    return float(np.sqrt(1.0 / (2.0 * rate * 10.0 ** (ebn0_db / 10.0))))


def quantize(samples, scale=SCALE):
    """4-bit LLRs: round(scale * y) with halves rounded up, saturated to -8 to +7."""
    return np.clip(np.floor(scale * np.asarray(samples) + 0.5), -8, 7).astype(np.int64)


def transmit(bits, ebn0_db, rate, generator, scale=SCALE):
    """BPSK (bit 0 sent as +1) over AWGN, quantized to 4-bit LLRs."""
    symbols = 1.0 - 2.0 * np.asarray(bits, dtype=np.float64)
    deviation = noise_deviation(ebn0_db, rate)
    return quantize(symbols + deviation * generator.standard_normal(symbols.shape), scale)
