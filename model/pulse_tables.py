# Cancellation pulse tables from reserved-RE masks

import numpy as np

from cfr_model import SAMPLES

# Occupied band: 1200 subcarriers at 15 kHz spacing, numbered u = 0..1199 from the
# lowest frequency. u < 600 maps to FFT bin u - 600 and u >= 600 to bin u - 599, so
# DC (bin 0) is never used. The reserved sets below are the positions that this
# model implements for one DSS cell, not a full resource grid of either standard.
OCCUPIED = 1200
CRS_SHIFT = 1            # v_shift = PCI mod 6 with PCI 1, every 6th subcarrier
CORESET_SUBCARRIERS = (0, 288)    # 24 RBs at the low band edge
SSB_SUBCARRIERS = (480, 720)      # 240 subcarriers around the carrier centre
DMRS_SUBCARRIERS = (600, 1200)    # upper half, every other subcarrier (u even)

MASK_NAMES = ("crs", "crs_coreset", "crs_ssb", "crs_dmrs")


def subcarrier_bins():
    u = np.arange(OCCUPIED)
    return np.where(u < OCCUPIED // 2, u - OCCUPIED // 2, u - OCCUPIED // 2 + 1) % SAMPLES


def reserved(name):
    """Boolean over u = 0..1199 of the REs kept free of cancellation noise."""
    u = np.arange(OCCUPIED)
    free = u % 6 == CRS_SHIFT
    if name == "crs_coreset":
        free |= (u >= CORESET_SUBCARRIERS[0]) & (u < CORESET_SUBCARRIERS[1])
    elif name == "crs_ssb":
        free |= (u >= SSB_SUBCARRIERS[0]) & (u < SSB_SUBCARRIERS[1])
    elif name == "crs_dmrs":
        free |= (u >= DMRS_SUBCARRIERS[0]) & (u < DMRS_SUBCARRIERS[1]) & (u % 2 == 0)
    elif name != "crs":
        raise ValueError(name)
    return free


def mask(name):
    """Real 0/1 mask over the 2048 FFT bins: occupied and not reserved."""
    result = np.zeros(SAMPLES)
    result[subcarrier_bins()[~reserved(name)]] = 1.0
    return result


def pulse(name):
    """Complex pulse, inverse FFT of the mask with p[0] = 1.0."""
    values = np.fft.ifft(mask(name))
    return values / values[0].real


def quantise(values):
    """Round half up to 12-bit Q2.10, saturating."""
    return np.clip(np.floor(np.asarray(values) * 1024 + 0.5), -2048, 2047).astype(np.int64)


def table(name):
    """(table_i, table_q, center) for samples 0..1023 and the real sample 1024."""
    values = pulse(name)
    table_i = quantise(values[:1024].real)
    table_q = quantise(values[:1024].imag)
    center = int(quantise(values[1024].real)) & 0xFFF
    return table_i, table_q, center
