#!/bin/bash
# Installs the packages that the build and its own checks use beside the installed EDA tools.
set -euo pipefail

export DEBIAN_FRONTEND=noninteractive
apt-get update -qq
apt-get install -y -qq --no-install-recommends make patch bc perl git >/dev/null
python3 -m pip install --quiet --disable-pip-version-check numpy scipy
