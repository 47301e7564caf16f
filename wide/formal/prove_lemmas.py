#!/usr/bin/env python3
# Inductive proof of the search lemmas on the wide search

import argparse
import os
import shutil
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "scripts"))

from induction_proof import lemma_top, prove_lemmas  # noqa: E402
from unit_proof import ports  # noqa: E402

# Lemma modules, each with the cells cut before its proof. The locked peak lemmas are proved as they stand too, since
# the wide search keeps every name they read.
LEMMAS = {
    "wide_peak": (os.path.join(HERE, "search_peak_lemmas.sv"), ["$mul"]),
    "locked_peak": (os.path.join(ROOT, "tb", "formal", "search_peak_lemmas.sv"), ["$mul"]),
    "locked_product": (os.path.join(ROOT, "tb", "formal", "search_product_lemmas.sv"), []),
}


def progress(text):
    print(f"prove_lemmas: {text}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Prove the search lemmas by induction on a search unit")
    parser.add_argument("names", nargs="*", default=list(LEMMAS), help="lemma sets to prove")
    parser.add_argument("--rtl", default="build/prs_engine_wide/copy/rtl", help="folder of the search and its package")
    parser.add_argument("--work", default="build/wide_formal/lemmas", help="folder for the proofs")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    unit = "path_search"
    rtl = os.path.abspath(arguments.rtl)
    sources = [os.path.join(rtl, name) for name in ("prs_pkg.sv", "clock_gate.sv", f"{unit}.sv")]
    sources.append(os.path.join(ROOT, "tb", "models", "ICGx1_ASAP7_75t_R.sv"))
    missing = [path for path in sources if not os.path.exists(path)]
    if missing:
        progress(f"missing {' '.join(missing)}")
        return 5
    unit_ports = ports(os.path.join(rtl, f"{unit}.sv"), unit)

    results = {}
    for name in arguments.names:
        if name not in LEMMAS:
            progress(f"{name}: no such lemma set")
            return 5
        lemmas, cut = LEMMAS[name]
        start = time.time()

        # lay out the sources and the top one folder below the proof
        folder = os.path.join(os.path.abspath(arguments.work), name)
        shutil.rmtree(folder, ignore_errors=True)
        lemma_folder = os.path.join(folder, "lemmas")
        os.makedirs(lemma_folder)
        files = []
        for path in sources + [lemmas]:
            shutil.copy(path, folder)
            files.append(os.path.join(folder, os.path.basename(path)))
        with open(os.path.join(lemma_folder, "proof_top.sv"), "w") as handle:
            handle.write(lemma_top(unit, unit_ports, {"lemmas": lemmas}))
        files.append(os.path.join(lemma_folder, "proof_top.sv"))

        # prove, and keep the verdict
        progress(f"{name}: proving {os.path.relpath(lemmas, ROOT)} on {rtl}/{unit}.sv, {', '.join(cut) or 'nothing'} cut")
        status, failed = prove_lemmas(lemma_folder, files, cut, arguments.timeout)
        results[name] = status
        progress(f"{name}: lemmas {status}" + (f", failing {' '.join(failed)}" if failed else "") +
                 f" ({time.time() - start:.0f} s), log {os.path.join(lemma_folder, 'lemmas.log')}")

    if all(status == "PASS" for status in results.values()):
        progress("all lemmas proved")
        return 0
    progress("NOT PROVED: " + " ".join(name for name, status in results.items() if status != "PASS"))
    return 1


if __name__ == "__main__":
    sys.exit(main())
