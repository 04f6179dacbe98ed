#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

bash tests/unit/run.sh
bash tests/unit/run_common.sh
