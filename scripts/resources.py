#!/usr/bin/env python3
"""Sample the machine's memory and the disk of the build folder while a long run goes on.

Runs until it gets SIGTERM or SIGINT, or until the process given by --while ends. Every --every seconds it reads
/proc/meminfo (used = MemTotal - MemAvailable) and the used space of the file systems that hold the build folder and
/var/tmp, where the sign-off copies the project for its fault runs, and the cores that were busy since the last sample
(from /proc/stat). At the end it writes samples.tsv and summary.txt into --out and prints the summary: the peak of
each figure, how far it rose above its value at the start, and the mean of the busy cores.
A figure that can't be read stops the sampler with exit status 1, so that a run is never recorded with a blank peak.
"""

import argparse
import os
import signal
import sys
import time

GIB = 1 << 30


def memory_used():
    fields = {}
    with open("/proc/meminfo") as stream:
        for line in stream:
            name, value = line.split(":", 1)
            fields[name] = int(value.split()[0]) * 1024
    return fields["MemTotal"] - fields["MemAvailable"], fields["MemTotal"]


def processor_times():
    with open("/proc/stat") as stream:
        fields = [int(value) for value in stream.readline().split()[1:]]
    return sum(fields), fields[3] + fields[4]


def disk_used(path):
    stat = os.statvfs(path)
    return (stat.f_blocks - stat.f_bfree) * stat.f_frsize, stat.f_blocks * stat.f_frsize


def alive(pid):
    try:
        os.kill(pid, 0)
    except ProcessLookupError:
        return False
    except PermissionError:
        return True
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for samples.tsv and summary.txt")
    parser.add_argument("--build", default="build", help="the build folder whose file system is watched")
    parser.add_argument("--tmp", default="/var/tmp", help="the folder of the sign-off's fault copies")
    parser.add_argument("--every", type=float, default=5.0, help="seconds between samples")
    parser.add_argument("--while", dest="while_pid", type=int, help="stop when this process has ended")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    build = os.path.realpath(args.build)
    places = {"build": build}
    if os.stat(args.tmp).st_dev != os.stat(build).st_dev:
        places["tmp"] = args.tmp
    stop = []
    signal.signal(signal.SIGTERM, lambda *_: stop.append(1))
    signal.signal(signal.SIGINT, lambda *_: stop.append(1))

    start = time.time()
    first = None
    peaks = {}
    total_memory = None
    cores = os.cpu_count()
    busy_sum, busy_count = 0.0, 0
    last_times = processor_times()
    with open(os.path.join(args.out, "samples.tsv"), "w") as table:
        table.write("seconds\tmemory_gib\t" + "\t".join(f"{name}_disk_gib" for name in places) + "\tbusy_cores\n")
        while True:
            memory, total_memory = memory_used()
            sample = {"memory": memory}
            for name, path in places.items():
                sample[f"{name}_disk"], _ = disk_used(path)
            times = processor_times()
            elapsed = times[0] - last_times[0]
            busy = cores * (elapsed - (times[1] - last_times[1])) / elapsed if elapsed else 0.0
            last_times = times
            if first is not None:
                busy_sum, busy_count = busy_sum + busy, busy_count + 1
            if first is None:
                first = dict(sample)
            for name, value in sample.items():
                if value > peaks.get(name, (-1, 0))[0]:
                    peaks[name] = (value, time.time() - start)
            table.write(f"{time.time() - start:.0f}\t" + "\t".join(f"{value / GIB:.2f}" for value in sample.values())
                        + f"\t{busy:.2f}\n")
            table.flush()
            if stop or (args.while_pid and not alive(args.while_pid)):
                break
            for _ in range(int(args.every * 10)):
                if stop:
                    break
                time.sleep(0.1)

    lines = [f"resources: {time.time() - start:.0f} s sampled every {args.every:g} s, "
             f"memory of {total_memory / GIB:.1f} GiB, build folder {build}"]
    for name, (value, when) in peaks.items():
        label = {"memory": "memory in use", "build_disk": "disk in use (build's file system)",
                 "tmp_disk": f"disk in use ({args.tmp}'s file system)"}[name]
        lines.append(f"resources: peak {label} {value / GIB:.1f} GiB at {when:.0f} s, "
                     f"{(value - first[name]) / GIB:+.1f} GiB over the start")
    if busy_count:
        lines.append(f"resources: {busy_sum / busy_count:.1f} of {cores} cores busy on average")
    text = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "summary.txt"), "w") as stream:
        stream.write(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
