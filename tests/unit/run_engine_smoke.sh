#!/usr/bin/env bash
# Engine smoke test: one configuration and one measurement packet against the model
set -euo pipefail

root="$(cd "$(dirname "$0")/../.." && pwd)"
n="${1:-8}"
m="${2:-2}"
seed="${3:-1}"
build="${BUILD_DIR:-${root}/build/engine_smoke}"
data="${build}/n${n}_m${m}_s${seed}"
mkdir -p "${data}"

# Write the stimulus and the model's answers
echo "smoke: model for n=${n} m=${m} seed=${seed}"
python3 - "${root}" "${data}" "${n}" "${m}" "${seed}" <<'PYTHON'
import sys
import random
root, data, n, m, seed = sys.argv[1], sys.argv[2], int(sys.argv[3]), int(sys.argv[4]), int(sys.argv[5])
sys.path.insert(0, root + "/model")
import ekf_model as em

rng = random.Random(seed)

# symmetric positive definite P, small H, positive R
a = [[rng.uniform(-0.5, 0.5) for _ in range(n)] for _ in range(n)]
p = [[sum(a[i][k] * a[j][k] for k in range(n)) + (1.0 if i == j else 0.0) for j in range(n)] for i in range(n)]
matrix = [[em.f32(p[i][j]) for j in range(n)] for i in range(n)]
h_rows = [[em.f32(rng.uniform(-1.0, 1.0)) for _ in range(n)] for _ in range(m)]
y = [em.f32(rng.uniform(-1.0, 1.0)) for _ in range(m)]
r_diag = [em.f32(rng.uniform(0.5, 2.0)) for _ in range(m)]

engine = em.Engine()
engine.reset()
engine.write_p(matrix, n)
cov = [(address, engine.cov_read(address)) for address in range(8 * em.tile_count(n))]
config = em.config_packet(n, m, r_diag)
stream = config + em.measurement_packet(h_rows, y, n)
result = engine.feed(stream)
p_after = [engine.cov_read(address) for address in range(8 * em.tile_count(n))]

with open(data + "/cov.hex", "w") as f:
    for address, value in cov:
        f.write("%04x%016x\n" % (address, value))
# meas_first goes above bit 63, set on the two headers
with open(data + "/meas.hex", "w") as f:
    for index, value in enumerate(stream):
        f.write("%x%016x\n" % (int(index in (0, len(config))), value))
with open(data + "/result.hex", "w") as f:
    for value in result:
        f.write("%016x\n" % value)
with open(data + "/p.hex", "w") as f:
    for value in p_after:
        f.write("%016x\n" % value)
with open(data + "/counts", "w") as f:
    f.write("+cov_count=%d +meas_count=%d +result_count=%d +p_count=%d\n" % (len(cov), len(stream), len(result), len(p_after)))
print("smoke: status %016x, %d result words, %d P words" % (result[0], len(result), len(p_after)))
PYTHON

# Build once per source change
echo "smoke: building"
files=("${root}/rtl/ekf_pkg.sv" "${root}/rtl/ekf_sequencer_pkg.sv" "${root}"/rtl/models/*.sv)
for file in "${root}"/rtl/*.sv; do
  case "${file}" in
    */ekf_pkg.sv|*/ekf_sequencer_pkg.sv) ;;
    *) files+=("${file}") ;;
  esac
done
for unit in ekf_result ekf_covport; do
  if [ ! -f "${root}/rtl/${unit}.sv" ]; then
    files+=("${root}/build/topseq/standin/${unit}.sv")
  fi
done
binary="${build}/obj/smoke"
stale=1
if [ -x "${binary}" ]; then
  stale=0
  for file in "${files[@]}" "${root}/tests/unit/ekf_engine_smoke_tb.sv"; do
    if [ "${file}" -nt "${binary}" ]; then
      stale=1
    fi
  done
fi
if [ "${stale}" = 1 ]; then
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module ekf_engine_smoke_tb -Mdir "${build}/obj" -o smoke \
    "${files[@]}" "${root}/tests/unit/ekf_engine_smoke_tb.sv" > "${build}/build.log" 2>&1 \
    || { tail -30 "${build}/build.log"; exit 1; }
fi

echo "smoke: running"
"${binary}" +data="${data}" $(cat "${data}/counts") | tee "${data}/run.log"
grep -q "^SMOKE PASS" "${data}/run.log"
