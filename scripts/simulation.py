import os
import subprocess


def simulate(command, sources, out_dir, timeout):
    """Write the source list, run the simulator on it and return its exit code and log."""
    os.makedirs(out_dir, exist_ok=True)
    source_path = os.path.join(out_dir, "sources.f")
    with open(source_path, "w") as source_file:
        source_file.write("\n".join(sources) + "\n")

    # The command comes from the tool layer, with {sources} for the list.
    log_path = os.path.join(out_dir, "sim.log")
    with open(log_path, "w") as log_file:
        try:
            code = subprocess.run(command.replace("{sources}", source_path), shell=True,
                                  stdout=log_file, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    with open(log_path) as log_file:
        return code, log_file.read().splitlines()
