import os

import ssbm_model as model

EVENT_NONE = 0
EVENTS_CORE_RESET = (1, 2)
EVENTS_FB_RESET = (3, 4)
EVENTS_RING_RESET = (5, 6)
EVENT_EARLY_STROBE = 7
EVENT_WU_HELD = 8
EVENT_CORE_RESET_WU = 9
EVENT_WU_HELD_FRAMES = 10
WU_HELD_WINDOWS = 5
WU_HELD_LOST = 3
WU_HELD_FRAMES = 3
STATUS = 0x0002


def read_hex_lines(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip()]


def read_config(case_dir):
    return [(int(line[:4], 16), int(line[4:], 16)) for line in read_hex_lines(os.path.join(case_dir, "config.hex"))]


def read_frames(case_dir):
    frames = []
    for line in read_hex_lines(os.path.join(case_dir, "frames.hex")):
        word = int(line, 16)
        frames.append({"event": word >> 28, "ant_sel": (word >> 24) & 3, "length": word & 0x7FFFF})
    return frames


def window_path(case_dir, frame, ssb_index):
    return os.path.join(case_dir, f"window_{frame}_{ssb_index}.hex")


def case_windows(config, frames):
    """Every window that opens, as (frame, ssb index, first sample time), from the programming alone."""
    monitor = model.Monitor()
    for address, data in config:
        monitor.write(address, data)
    windows = []
    for number, frame in enumerate(frames):
        schedule = model.window_schedule(monitor.ssb_mask, monitor.ssb_positions, frame["length"])
        if frame["event"] != EVENT_NONE and not schedule:
            raise ValueError(f"frame {number} has event {frame['event']} but no window")
        for ssb_index, start in schedule:
            if start + model.WINDOW_TIMES > frame["length"]:
                raise ValueError(f"window {number}_{ssb_index} runs past the end of its frame")
        if frame["event"] in EVENTS_CORE_RESET + (EVENT_CORE_RESET_WU,) and len(schedule) > 1:
            raise ValueError(f"frame {number}: a core reset frame must open one window")
        # While wu_ready is held low the loop keeps the first burst, the second
        # waits to be taken and the third keeps its symbol 3 bank, so the
        # fourth window finds no free bank. wu_ready returns just before the
        # fifth window, which must find both banks free.
        if frame["event"] == EVENT_WU_HELD:
            starts = [start for _, start in schedule]
            if len(starts) != WU_HELD_WINDOWS or any(b - a != model.WINDOW_TIMES for a, b in zip(starts, starts[1:])):
                raise ValueError(f"frame {number}: wu_ready held low needs {WU_HELD_WINDOWS} windows back to back")
        if frame["event"] in EVENTS_FB_RESET + (EVENT_EARLY_STROBE,):
            schedule = schedule[:1]
        windows += [(number, ssb_index, start) for ssb_index, start in schedule]

    # Three bursts of one beam and one antenna select under one stall, so the
    # stall ends before a fourth window could lose its bank
    for number, frame in enumerate(frames):
        if frame["event"] != EVENT_WU_HELD_FRAMES:
            continue
        held = frames[number:number + WU_HELD_FRAMES]
        opened = [(n, ssb_index) for n, ssb_index, _ in windows if number <= n < number + WU_HELD_FRAMES]
        if (len(held) != WU_HELD_FRAMES or len(opened) != WU_HELD_FRAMES or len({s for _, s in opened}) != 1
                or len({f["ant_sel"] for f in held}) != 1 or any(f["event"] != EVENT_NONE for f in held[1:])):
            raise ValueError(f"frame {number}: wu_ready held over frames needs {WU_HELD_FRAMES} frames with one "
                             "window each, of one beam and one antenna select")
    return windows


def run_case(case_dir, samples=None, trace_window=None, trace=None):
    """Expected wu words, posts and status of a case from its config, frames and window files.

    samples(frame, ssb) may supply a window's (xi, xq) instead of reading its file. For the window
    (frame, ssb) named by trace_window, trace (a dict) receives every stage and its loop output.
    """
    config = read_config(case_dir)
    frames = read_frames(case_dir)
    monitor = model.Monitor()
    for address, data in config:
        monitor.write(address, data)

    wu_words = []
    posts = []
    opened = {}
    for number, ssb_index, _ in case_windows(config, frames):
        opened.setdefault(number, []).append(ssb_index)
    for number, frame in enumerate(frames):
        for position, ssb_index in enumerate(opened.get(number, [])):
            seq = monitor.open_window()
            event = frame["event"] if position == 0 else EVENT_NONE
            if samples is not None:
                xi, xq = samples(number, ssb_index)
            else:
                xi, xq = model.read_window_hex(window_path(case_dir, number, ssb_index))
            if xi.shape[0] != model.WINDOW_TIMES:
                raise ValueError(f"window {number}_{ssb_index} has {2 * xi.shape[0]} entries")

            if event in EVENTS_CORE_RESET:
                monitor.core_reset()
                for address, data in config:
                    monitor.write(address, data)
                continue
            if event in EVENTS_FB_RESET:
                monitor.lose_burst()
                monitor.fb_reset()
                continue
            if event == EVENT_EARLY_STROBE:
                monitor.drop_bad_window()
                continue
            if frame["event"] == EVENT_WU_HELD and position == WU_HELD_LOST:
                monitor.lose_burst()
                monitor.write(STATUS, 1)  # the bench clears BURST_LOST once it reads it set
                continue

            tracing = trace is not None and (number, ssb_index) == trace_window
            stages = {} if tracing else None
            entries = model.process_window(xi, xq, monitor.cell_id, monitor.nco_offset, ssb_index,
                                           frame["ant_sel"], stages)
            words = monitor.post(entries, ssb_index, frame["ant_sel"], seq)
            posts.append(entries)

            # The burst's first update waits on the port when rst_core_n falls.
            # It may go on the next clk_core edge, and the bench also accepts
            # it lost. The rest of the burst is lost.
            if event == EVENT_CORE_RESET_WU:
                wu_words += words[:1]
                monitor.core_reset()
                for address, data in config:
                    monitor.write(address, data)
                continue
            wu_words += words
            if tracing:
                trace.update(stages)
                trace.update(wu=words, seq=seq, samples=(xi, xq))
    return wu_words, posts, monitor.status_word()


def write_expectations(case_dir, samples=None):
    wu_words, posts, status = run_case(case_dir, samples)
    with open(os.path.join(case_dir, "expect_wu.hex"), "w") as handle:
        handle.writelines(f"{word:016x}\n" for word in wu_words)
    with open(os.path.join(case_dir, "expect_post.hex"), "w") as handle:
        for entries in posts:
            handle.writelines(f"{e:03x}{entry:032x}\n" for e, entry in entries)
    with open(os.path.join(case_dir, "expect_status.hex"), "w") as handle:
        handle.write(f"{status:08x}\n")
    return wu_words, posts, status
