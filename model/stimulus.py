import numpy as np

import nr_reference
from ssbm_model import GRID_POINTS, PREFIX_TIMES, STREAMS, SYMBOLS

FULL_SCALE = 32767
CENTER = 120


def qpsk(rng, count):
    return (1 - 2 * rng.integers(0, 2, count)) + 1j * (1 - 2 * rng.integers(0, 2, count))


def ssb_grid(cell_id, ssb_index, rng, amplitude):
    """The 4 x 240 resource elements of one SSB.

    PSS and SSS carry +/-amplitude, and DMRS and PBCH data carry amplitude * (+/-1 +/-j) / sqrt(2),
    so every resource element has the SSS's energy (TS 38.213 section 4.1).
    """
    grid = np.zeros((SYMBOLS, nr_reference.SSB_SUBCARRIERS), dtype=np.complex128)
    nid1, nid2 = nr_reference.cell_parts(cell_id)
    sync = nr_reference.SYNC_FIRST + np.arange(nr_reference.SEQUENCE_LENGTH)
    grid[0, sync] = nr_reference.pss(nid2)
    grid[2, sync] = nr_reference.sss(nid1, nid2)

    values = iter(nr_reference.dmrs(cell_id, ssb_index))
    for symbol in (1, 2, 3):
        for k in nr_reference.dmrs_subcarriers(symbol, cell_id):
            xi, xq = next(values)
            grid[symbol, k] = (xi + 1j * xq) / np.sqrt(2)
        data = nr_reference.pbch_data_subcarriers(symbol, cell_id)
        grid[symbol, data] = qpsk(rng, len(data)) / np.sqrt(2)
    return amplitude * grid


def random_channels(rng, count=STREAMS, gain_range=(0.4, 1.0), max_delay=1.5):
    """Per stream a complex gain and a delay in samples of 61.44 MS/s."""
    gain = rng.uniform(*gain_range, count) * np.exp(2j * np.pi * rng.uniform(0, 1, count))
    delay = rng.uniform(-max_delay, max_delay, count)
    return gain, delay


def symbol_samples(grid_row, nco_offset, gain, delay, out_of_band=None):
    """One OFDM symbol of one stream: 144 prefix samples and 2048 useful samples."""
    spectrum = np.zeros(GRID_POINTS, dtype=np.complex128)
    offsets = nco_offset + np.arange(len(grid_row)) - CENTER
    spectrum[offsets % GRID_POINTS] = gain * grid_row * np.exp(-2j * np.pi * offsets * delay / GRID_POINTS)
    if out_of_band is not None:
        band_offsets, band_values = out_of_band
        spectrum[band_offsets % GRID_POINTS] += band_values
    useful = np.fft.ifft(spectrum) * GRID_POINTS
    return np.concatenate([useful[-PREFIX_TIMES:], useful])


def out_of_band_offsets(nco_offset, width):
    """Grid offsets of the `width` subcarriers on each side just outside the SSB."""
    below = nco_offset - CENTER - 1 - np.arange(width)
    above = nco_offset + CENTER + np.arange(width)
    return np.concatenate([below, above])


def window_signal(cell_id, ssb_index, nco_offset, rng, amplitude, channels, snr_db=30.0,
                  out_of_band_width=0, out_of_band_gain=1.0):
    """16 streams of one SSB window, quantized to 16 bits: xi, xq as (8768, 16)."""
    grid = ssb_grid(cell_id, ssb_index, rng, amplitude)
    gain, delay = channels
    streams = []
    for s in range(STREAMS):
        symbols = []
        for l in range(SYMBOLS):
            interferer = None
            if out_of_band_width:
                band = out_of_band_offsets(nco_offset, out_of_band_width)
                interferer = (band, out_of_band_gain * amplitude * qpsk(rng, len(band)))
            symbols.append(symbol_samples(grid[l], nco_offset, gain[s], delay[s], interferer))
        streams.append(np.concatenate(symbols))
    signal = np.stack(streams, axis=1)

    power = np.mean(np.abs(signal) ** 2)
    noise_rms = np.sqrt(power / 10 ** (snr_db / 10) / 2)
    signal += noise_rms * (rng.standard_normal(signal.shape) + 1j * rng.standard_normal(signal.shape))

    xi = np.clip(np.round(signal.real), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    xq = np.clip(np.round(signal.imag), -FULL_SCALE - 1, FULL_SCALE).astype(np.int64)
    return xi, xq
