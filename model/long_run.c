/* One Orsay-EQ channel with the reference model's arithmetic, fast enough for long streams */

#define _POSIX_C_SOURCE 199309L

#include <inttypes.h>
#include <math.h>
#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <time.h>

#include "resampler_table.h"

#define FF_TAPS 24
#define DFE_TAPS 24
#define TAPS (FF_TAPS + DFE_TAPS)
#define REFERENCE_TAP 6
#define COEF_UNITY 16384
#define NCO_BITS 24
#define FRACTION_BITS 20
#define NCO_MASK ((INT64_C(1) << NCO_BITS) - 1)
#define FRACTION_MASK ((INT64_C(1) << FRACTION_BITS) - 1)
#define RING_BITS 4
#define UPDATE_MAX_MU 11
#define LEAK_FB_SHIFT 4
#define REFERENCE_LEAK_FROM_MU 11

#define MODE_256QAM 1

#define SAMPLE_RING 64
#define SYMBOL_RING 1024
#define DECISION_RING 1024

/* Source */
#define PULSE_SPAN 12
#define PULSE_TAPS (2 * PULSE_SPAN + 1)
#define LEAD_SYMBOLS (PULSE_SPAN + 4)
#define SAMPLE_PHASES 12
#define SYMBOLS_PER_BLOCK 5
#define PI 3.14159265358979323846

/* Decision check */
#define LAG_RANGE 8
#define SEARCH_SYMBOLS 256
#define SLIP_ERRORS 64

/* Reports */
#define MSE_HISTORY 16
#define RESPONSE_POINTS 129
#define MAX_FREEZE_RANGES 16

/* Arithmetic */

static int64_t rnd(int64_t value, int shift)
{
    if (shift == 0)
        return value;
    return (value + (INT64_C(1) << (shift - 1))) >> shift;
}

/* A tie rounds up only when the truncated quotient is odd, so the bias is taken one below half */
static int64_t rnd_even(int64_t value, int shift)
{
    if (shift == 0)
        return value;
    int64_t odd = (value >> shift) & 1;
    return (value + (INT64_C(1) << (shift - 1)) - 1 + odd) >> shift;
}

/* Experiments only: the MU_FF from which the reference tap leaks twice as often as the other FF
   taps, and rounding with a uniform dither in place of ties to even. Neither is the specified
   arithmetic unless left at its default. */
static int reference_leak_from_mu = REFERENCE_LEAK_FROM_MU;
static int dither_rounding = 0;
static uint64_t dither_state = 0;

static int64_t dithered(int64_t value, int shift)
{
    uint64_t z = (dither_state += UINT64_C(0x9E3779B97F4A7C15));
    z = (z ^ (z >> 30)) * UINT64_C(0xBF58476D1CE4E5B9);
    z = (z ^ (z >> 27)) * UINT64_C(0x94D049BB133111EB);
    z ^= z >> 31;
    return (value + (int64_t)(z & ((UINT64_C(1) << shift) - 1))) >> shift;
}

static int64_t clamp(int64_t value, int64_t low, int64_t high)
{
    return value < low ? low : value > high ? high : value;
}

static int64_t sat(int64_t value, int bits)
{
    return clamp(value, -(INT64_C(1) << (bits - 1)), (INT64_C(1) << (bits - 1)) - 1);
}

static int64_t wrap(int64_t value, int bits)
{
    int64_t mask = (INT64_C(1) << bits) - 1;
    int64_t top = INT64_C(1) << (bits - 1);
    return ((value & mask) ^ top) - top;
}

static int sign(int64_t value)
{
    return (value > 0) - (value < 0);
}

/* Channel */

struct config {
    int mode;
    int64_t step;
    int mu_ff;
    int mu_fb;
    int kp;
    int ki;
    int64_t lock_thr;
    int64_t restart_thr;
    int64_t settle;
    int leak;
};

struct operands {
    int32_t i[TAPS];
    int32_t q[TAPS];
};

struct channel {
    struct config config;
    int64_t tau;
    int64_t window;
    int32_t coef_i[TAPS];
    int32_t coef_q[TAPS];
    int frozen;
    int64_t pass_index;
    int32_t stored_i, stored_q;
    int32_t previous_y_i, previous_y_q;
    int32_t previous_dv_i, previous_dv_q;
    int64_t integ;
    int64_t mse;
    int lock;
    int count;
    struct operands buffers[2];
    int current;
};

struct symbol {
    int32_t y_i, y_q;
    int code_i, code_q;
    int32_t perr;
    int64_t tau;
    int64_t start;
    int64_t need;
    int64_t integ;
    int64_t te;
    int64_t mse;
    int64_t pw;
    int lock;
    int locked;
    int restart;
};

struct windows {
    int phase_a;
    int offset_b;
    int phase_b;
};

static int32_t initial_coefficient_i(int tap)
{
    return tap == REFERENCE_TAP ? COEF_UNITY : 0;
}

static void initial_coefficients(struct channel *channel)
{
    for (int tap = 0; tap < TAPS; tap++) {
        channel->coef_i[tap] = initial_coefficient_i(tap);
        channel->coef_q[tap] = 0;
    }
}

static void channel_start(struct channel *channel)
{
    channel->pass_index = 0;
    channel->stored_i = channel->stored_q = 0;
    channel->previous_y_i = channel->previous_y_q = 0;
    channel->previous_dv_i = channel->previous_dv_q = 0;
    channel->integ = 0;
    channel->mse = 0;
    channel->lock = 0;
    channel->count = 0;
    memset(channel->buffers, 0, sizeof channel->buffers);
}

static void channel_init(struct channel *channel, const struct config *config)
{
    memset(channel, 0, sizeof *channel);
    channel->config = *config;
    initial_coefficients(channel);
    channel_start(channel);
}

static struct windows channel_windows(const struct channel *channel)
{
    int64_t fraction = channel->tau & FRACTION_MASK;
    int64_t later = fraction + (channel->config.step >> 1);
    struct windows windows;
    windows.phase_a = (int)(fraction >> 15);
    windows.offset_b = (int)(later >> FRACTION_BITS);
    windows.phase_b = (int)((later >> 15) & 31);
    return windows;
}

static int64_t channel_need(const struct channel *channel)
{
    return channel->window + channel_windows(channel).offset_b + 8;
}

/* Resampler */

static void interpolate(const int32_t *ring_i, const int32_t *ring_q, int64_t start, int phase,
                        int32_t *out_i, int32_t *out_q)
{
    const int16_t *row = resampler_table[phase];
    int64_t acc_i = 0;
    int64_t acc_q = 0;
    for (int k = 0; k < 8; k++) {
        int index = (int)((start + k) & (SAMPLE_RING - 1));
        acc_i += row[k] * ring_i[index];
        acc_q += row[k] * ring_q[index];
    }
    *out_i = (int32_t)sat(rnd(acc_i, 11), 10);
    *out_q = (int32_t)sat(rnd(acc_q, 11), 10);
}

/* Equalizer */

static void equalize(const struct channel *channel, const struct operands *operands, int32_t *y_i, int32_t *y_q)
{
    int64_t acc_i = 0;
    int64_t acc_q = 0;
    for (int tap = 0; tap < TAPS; tap++) {
        int64_t c12_i = channel->coef_i[tap] >> 4;
        int64_t c12_q = channel->coef_q[tap] >> 4;
        acc_i += c12_i * operands->i[tap] - c12_q * operands->q[tap];
        acc_q += c12_i * operands->q[tap] + c12_q * operands->i[tap];
    }
    *y_i = (int32_t)sat(rnd(wrap(acc_i, 24), 8), 12);
    *y_q = (int32_t)sat(rnd(wrap(acc_q, 24), 8), 12);
}

static int32_t adapt(int32_t coefficient, int32_t initial, int64_t gradient, int mu, int leak)
{
    int64_t value = coefficient;
    if (leak)
        value -= sign(value - initial);
    int64_t step = dither_rounding && mu > 0 ? dithered(gradient, mu) : rnd_even(gradient, mu);
    return (int32_t)sat(value + step, 16);
}

static void lms_update_taps(struct channel *channel, const struct operands *old, int first, int end, int mu,
                            int32_t e_i, int32_t e_q, int leak)
{
    for (int tap = first; tap < end; tap++) {
        int64_t g_i = (int64_t)e_i * old->i[tap] + (int64_t)e_q * old->q[tap];
        int64_t g_q = (int64_t)e_q * old->i[tap] - (int64_t)e_i * old->q[tap];
        channel->coef_i[tap] = adapt(channel->coef_i[tap], initial_coefficient_i(tap), g_i, mu, leak);
        channel->coef_q[tap] = adapt(channel->coef_q[tap], 0, g_q, mu, leak);
    }
}

/* An FF tap leaks every 2^MU_FF passes, a DFE tap every 2^max(MU_FB - 4, 0), at every MU */
static int leak_pass(int64_t pass, int mu, int shift)
{
    int bits = mu > shift ? mu - shift : 0;
    return (pass & ((INT64_C(1) << bits) - 1)) == 0;
}

/* A step size above 11 updates with the step size 11 in every 2^(MU - 11)-th pass and holds the taps otherwise */
static void update_kind(struct channel *channel, const struct operands *old, int first, int end, int mu,
                        int32_t e_i, int32_t e_q, int leak)
{
    if (mu > UPDATE_MAX_MU) {
        if ((channel->pass_index & ((INT64_C(1) << (mu - UPDATE_MAX_MU)) - 1)) != 0)
            return;
        mu = UPDATE_MAX_MU;
    }
    lms_update_taps(channel, old, first, end, mu, e_i, e_q, leak);
}

/* Above MU_FF 10 the reference tap leaks every 2^(MU_FF - 1) passes, once in 1024 update passes,
   which holds the FF response's delay against the sampling instant */
static void lms_update(struct channel *channel, const struct operands *old, int32_t e_i, int32_t e_q, int leak)
{
    int mu_ff = channel->config.mu_ff;
    int leak_ff = leak && leak_pass(channel->pass_index, mu_ff, 0);
    int leak_reference = leak && leak_pass(channel->pass_index, mu_ff >= reference_leak_from_mu ? mu_ff - 1 : mu_ff, 0);
    int leak_fb = leak && leak_pass(channel->pass_index, channel->config.mu_fb, LEAK_FB_SHIFT);
    if (e_i == 0 && e_q == 0 && !leak_reference && !leak_fb)
        return;
    update_kind(channel, old, 0, REFERENCE_TAP, mu_ff, e_i, e_q, leak_ff);
    update_kind(channel, old, REFERENCE_TAP, REFERENCE_TAP + 1, mu_ff, e_i, e_q, leak_reference);
    update_kind(channel, old, REFERENCE_TAP + 1, FF_TAPS, mu_ff, e_i, e_q, leak_ff);
    update_kind(channel, old, FF_TAPS, TAPS, channel->config.mu_fb, e_i, e_q, leak_fb);
}

/* Slicer */

static int slice_rail(int32_t y, int mode, int32_t *dy, int32_t *dv)
{
    int code;
    if (mode == MODE_256QAM) {
        code = (int)clamp((y + 1024) >> 7, 0, 15);
        *dy = 128 * code - 960;
        *dv = 32 * code - 240;
    } else {
        code = (int)clamp((y + 1024) >> 8, 0, 7);
        *dy = 256 * code - 896;
        *dv = 64 * code - 224;
    }
    return code;
}

static int32_t rounded_error(int32_t e)
{
    return (int32_t)sat(rnd(e, 1), 8);
}

static int32_t stop_and_go(int32_t e, int32_t e8, int32_t y, int mode)
{
    int32_t gamma = mode == MODE_256QAM ? 680 : 672;
    int32_t sato = (y >= 0 ? gamma : -gamma) - y;
    return (e < 0) == (sato < 0) ? e8 : 0;
}

static int32_t phase_error(int32_t y_i, int32_t y_q, int32_t dv_i, int32_t dv_q)
{
    return (int32_t)sat(rnd((int64_t)y_q * dv_i - (int64_t)y_i * dv_q, 9), 10);
}

/* Timing loop */

static int64_t timing_error(const struct channel *channel, int32_t y_i, int32_t y_q, int32_t dv_i, int32_t dv_q)
{
    return (int64_t)y_i * channel->previous_dv_i + (int64_t)y_q * channel->previous_dv_q
         - (int64_t)channel->previous_y_i * dv_i - (int64_t)channel->previous_y_q * dv_q;
}

static int64_t loop_filter(struct channel *channel, int64_t te)
{
    channel->integ = clamp(channel->integ + rnd_even(te, channel->config.ki), -(INT64_C(1) << 21), (INT64_C(1) << 21) - 1);
    return clamp(rnd_even(te, channel->config.kp) + channel->integ, -(INT64_C(1) << 19), (INT64_C(1) << 19) - 1);
}

static void nco_advance(struct channel *channel, int64_t v)
{
    int64_t tau = (channel->tau + channel->config.step + v) & NCO_MASK;
    int64_t advance = ((tau >> FRACTION_BITS) - (channel->tau >> FRACTION_BITS)) & ((1 << RING_BITS) - 1);
    channel->tau = tau;
    channel->window += advance;
}

/* MSE monitor and lock; returns the restart */

static int mse_monitor(struct channel *channel, int64_t power)
{
    const struct config *config = &channel->config;
    channel->mse += (power - channel->mse) >> 5;
    if (channel->count < 255)
        channel->count++;
    int settled = channel->count >= config->settle;
    int restart = settled && channel->mse > config->restart_thr && !channel->frozen;
    if (!restart && settled && channel->mse < config->lock_thr)
        channel->lock = 1;
    return restart;
}

/* One symbol; the samples window .. need - 1 must be in the ring */

static void channel_step(struct channel *channel, const int32_t *ring_i, const int32_t *ring_q, struct symbol *symbol)
{
    const struct config *config = &channel->config;
    struct windows windows = channel_windows(channel);
    int32_t sample_a_i, sample_a_q, sample_b_i, sample_b_q;
    interpolate(ring_i, ring_q, channel->window, windows.phase_a, &sample_a_i, &sample_a_q);
    interpolate(ring_i, ring_q, channel->window + windows.offset_b, windows.phase_b, &sample_b_i, &sample_b_q);

    /* Regressors */
    struct operands *old = &channel->buffers[channel->current];
    struct operands *x = &channel->buffers[channel->current ^ 1];
    x->i[0] = sample_b_i;
    x->q[0] = sample_b_q;
    x->i[1] = sample_a_i;
    x->q[1] = sample_a_q;
    memcpy(&x->i[2], &old->i[0], (FF_TAPS - 2) * sizeof(int32_t));
    memcpy(&x->q[2], &old->q[0], (FF_TAPS - 2) * sizeof(int32_t));
    x->i[FF_TAPS] = channel->previous_dv_i;
    x->q[FF_TAPS] = channel->previous_dv_q;
    memcpy(&x->i[FF_TAPS + 1], &old->i[FF_TAPS], (DFE_TAPS - 1) * sizeof(int32_t));
    memcpy(&x->q[FF_TAPS + 1], &old->q[FF_TAPS], (DFE_TAPS - 1) * sizeof(int32_t));

    /* Filter, then update */
    if (channel->pass_index == 0)
        initial_coefficients(channel);
    int32_t y_i, y_q;
    equalize(channel, x, &y_i, &y_q);
    if (channel->pass_index > 0) {
        int32_t e_i = channel->frozen ? 0 : channel->stored_i;
        int32_t e_q = channel->frozen ? 0 : channel->stored_q;
        /* The leak keeps FF and DFE taps from drifting together where the error cannot see them */
        int leak = config->leak && !channel->frozen;
        lms_update(channel, old, e_i, e_q, leak);
    }

    /* Slicer and error */
    int32_t dy_i, dy_q, dv_i, dv_q;
    symbol->code_i = slice_rail(y_i, config->mode, &dy_i, &dv_i);
    symbol->code_q = slice_rail(y_q, config->mode, &dy_q, &dv_q);
    int32_t e_i = dy_i - y_i;
    int32_t e_q = dy_q - y_q;
    int32_t e8_i = rounded_error(e_i);
    int32_t e8_q = rounded_error(e_q);
    int32_t stored_i = e8_i;
    int32_t stored_q = e8_q;
    if (!channel->lock) {
        stored_i = stop_and_go(e_i, e8_i, y_i, config->mode);
        stored_q = stop_and_go(e_q, e8_q, y_q, config->mode);
    }
    symbol->perr = phase_error(y_i, y_q, dv_i, dv_q);
    symbol->y_i = y_i;
    symbol->y_q = y_q;
    symbol->lock = channel->lock;
    symbol->tau = channel->tau;
    symbol->start = channel->window;
    symbol->need = channel->window + windows.offset_b + 8;

    /* Timing loop */
    symbol->te = timing_error(channel, y_i, y_q, dv_i, dv_q);
    nco_advance(channel, loop_filter(channel, symbol->te));
    symbol->integ = channel->integ;

    /* MSE monitor */
    symbol->pw = (int64_t)e8_i * e8_i + (int64_t)e8_q * e8_q;
    symbol->restart = mse_monitor(channel, symbol->pw);
    symbol->mse = channel->mse;
    symbol->locked = channel->lock;

    /* State for the next symbol */
    channel->stored_i = stored_i;
    channel->stored_q = stored_q;
    channel->previous_y_i = y_i;
    channel->previous_y_q = y_q;
    channel->previous_dv_i = dv_i;
    channel->previous_dv_q = dv_q;
    channel->current ^= 1;
    channel->pass_index++;
    if (symbol->restart)
        channel_start(channel);
}

/* Random numbers: splitmix64 seeds xoshiro256** */

struct rng {
    uint64_t state[4];
    int has_spare;
    double spare;
};

static uint64_t splitmix64(uint64_t *state)
{
    uint64_t z = (*state += UINT64_C(0x9E3779B97F4A7C15));
    z = (z ^ (z >> 30)) * UINT64_C(0xBF58476D1CE4E5B9);
    z = (z ^ (z >> 27)) * UINT64_C(0x94D049BB133111EB);
    return z ^ (z >> 31);
}

static void rng_seed(struct rng *rng, uint64_t seed)
{
    for (int k = 0; k < 4; k++)
        rng->state[k] = splitmix64(&seed);
    rng->has_spare = 0;
}

static uint64_t rotate_left(uint64_t value, int count)
{
    return (value << count) | (value >> (64 - count));
}

static uint64_t rng_next(struct rng *rng)
{
    uint64_t *s = rng->state;
    uint64_t result = rotate_left(s[1] * 5, 7) * 9;
    uint64_t t = s[1] << 17;
    s[2] ^= s[0];
    s[3] ^= s[1];
    s[1] ^= s[2];
    s[0] ^= s[3];
    s[2] ^= t;
    s[3] = rotate_left(s[3], 45);
    return result;
}

static double rng_uniform(struct rng *rng)
{
    return (double)(rng_next(rng) >> 11) * 0x1.0p-53;
}

/* Polar form of Box-Muller */
static double rng_gaussian(struct rng *rng)
{
    if (rng->has_spare) {
        rng->has_spare = 0;
        return rng->spare;
    }
    double u, v, s;
    do {
        u = 2.0 * rng_uniform(rng) - 1.0;
        v = 2.0 * rng_uniform(rng) - 1.0;
        s = u * u + v * v;
    } while (s >= 1.0 || s == 0.0);
    double factor = sqrt(-2.0 * log(s) / s);
    rng->spare = v * factor;
    rng->has_spare = 1;
    return u * factor;
}

/* QAM source */

struct generator {
    int levels;
    int echo_delay;
    double echo_i;
    double echo_q;
    double unit;
    double rolloff;
    double instant;
    double sigma;
    double scale;
    double weight[SAMPLE_PHASES][PULSE_TAPS];
    int first[SAMPLE_PHASES];
    struct rng symbol_rng;
    struct rng noise_rng;
    FILE *dump;
    int8_t value_i[SYMBOL_RING];
    int8_t value_q[SYMBOL_RING];
    int64_t symbols;
    int64_t clipped;
};

static double sinc(double t)
{
    return t == 0.0 ? 1.0 : sin(PI * t) / (PI * t);
}

/* The same pulse as channel_sim.raised_cosine, including its tolerance at the singular points */
static double raised_cosine(double t, double rolloff)
{
    if (fabs(t) > PULSE_SPAN)
        return 0.0;
    double x = 2.0 * rolloff * t;
    if (fabs(fabs(x) - 1.0) <= 1e-8 + 1e-5)
        return PI / 4.0 * sinc(1.0 / (2.0 * rolloff));
    return sinc(t) * cos(PI * rolloff * t) / (1.0 - x * x);
}

static void generator_init(struct generator *generator, int mode, double rolloff, double instant, double sigma,
                           uint64_t seed)
{
    memset(generator, 0, sizeof *generator);
    generator->levels = mode == MODE_256QAM ? 16 : 8;
    generator->unit = mode == MODE_256QAM ? 16.0 : 32.0;
    generator->rolloff = rolloff;
    generator->instant = instant;
    generator->sigma = sigma;
    rng_seed(&generator->symbol_rng, seed);
    rng_seed(&generator->noise_rng, seed ^ UINT64_C(0x6E6F697365));

    /* Sample k lies at LEAD_SYMBOLS + instant + 5k/12 symbols, so its pulse taps repeat every 12 samples */
    double power = 0.0;
    for (int phase = 0; phase < SAMPLE_PHASES; phase++) {
        double time = instant + (double)(SYMBOLS_PER_BLOCK * phase) / SAMPLE_PHASES;
        int nearest = (int)floor(time);
        generator->first[phase] = nearest - PULSE_SPAN;
        for (int tap = 0; tap < PULSE_TAPS; tap++) {
            double pulse = raised_cosine(time - (nearest - PULSE_SPAN + tap), rolloff);
            generator->weight[phase][tap] = pulse;
            power += pulse * pulse;
        }
    }

    /* Mean power of unit-variance symbols through the pulse, over the 12 phases */
    power /= SAMPLE_PHASES;
    generator->scale = generator->unit / sqrt(power);
    for (int phase = 0; phase < SAMPLE_PHASES; phase++)
        for (int tap = 0; tap < PULSE_TAPS; tap++)
            generator->weight[phase][tap] *= generator->scale;
}

static void generator_symbols(struct generator *generator, int64_t count)
{
    int shift = generator->levels == 16 ? 60 : 61;
    while (generator->symbols < count) {
        int index = (int)(generator->symbols & (SYMBOL_RING - 1));
        int code_i = (int)(rng_next(&generator->symbol_rng) >> shift);
        int code_q = (int)(rng_next(&generator->symbol_rng) >> shift);
        generator->value_i[index] = (int8_t)(2 * code_i - (generator->levels - 1));
        generator->value_q[index] = (int8_t)(2 * code_q - (generator->levels - 1));
        if (generator->dump)
            fprintf(generator->dump, "%d %d\n", generator->value_i[index], generator->value_q[index]);
        generator->symbols++;
    }
}

static int code_of(const struct generator *generator, int value)
{
    return (value + generator->levels - 1) / 2;
}

static int32_t quantize(struct generator *generator, double value)
{
    double rounded = floor(value + 0.5);
    if (rounded > 511.0 || rounded < -512.0) {
        generator->clipped++;
        rounded = rounded > 0 ? 511.0 : -512.0;
    }
    return (int32_t)rounded;
}

static void generator_sample(struct generator *generator, int64_t k, int32_t *sample_i, int32_t *sample_q)
{
    int phase = (int)(k % SAMPLE_PHASES);
    int64_t first = LEAD_SYMBOLS + SYMBOLS_PER_BLOCK * (k / SAMPLE_PHASES) + generator->first[phase];
    generator_symbols(generator, first + PULSE_TAPS);
    const double *weight = generator->weight[phase];
    double value_i = 0.0;
    double value_q = 0.0;
    for (int tap = 0; tap < PULSE_TAPS; tap++) {
        int index = (int)((first + tap) & (SYMBOL_RING - 1));
        value_i += generator->value_i[index] * weight[tap];
        value_q += generator->value_q[index] * weight[tap];
    }
    /* An echo of whole symbols: the same pulse on symbols echo_delay older, times a complex gain */
    if (generator->echo_delay > 0) {
        double delayed_i = 0.0;
        double delayed_q = 0.0;
        for (int tap = 0; tap < PULSE_TAPS; tap++) {
            int64_t symbol = first + tap - generator->echo_delay;
            if (symbol < 0)
                continue;
            int index = (int)(symbol & (SYMBOL_RING - 1));
            delayed_i += generator->value_i[index] * weight[tap];
            delayed_q += generator->value_q[index] * weight[tap];
        }
        value_i += generator->echo_i * delayed_i - generator->echo_q * delayed_q;
        value_q += generator->echo_i * delayed_q + generator->echo_q * delayed_i;
    }
    if (generator->sigma > 0.0) {
        value_i += generator->sigma * rng_gaussian(&generator->noise_rng);
        value_q += generator->sigma * rng_gaussian(&generator->noise_rng);
    }
    *sample_i = quantize(generator, value_i);
    *sample_q = quantize(generator, value_q);
}

/* Sample source: a file read whole, or the generator */

struct source {
    int32_t *file_i;
    int32_t *file_q;
    int64_t file_count;
    struct generator *generator;
    FILE *dump;
    int32_t ring_i[SAMPLE_RING];
    int32_t ring_q[SAMPLE_RING];
    int64_t count;
};

static int source_fill(struct source *source, int64_t needed)
{
    while (source->count < needed) {
        int index = (int)(source->count & (SAMPLE_RING - 1));
        if (source->generator) {
            generator_sample(source->generator, source->count, &source->ring_i[index], &source->ring_q[index]);
            if (source->dump)
                fprintf(source->dump, "%d %d\n", source->ring_i[index], source->ring_q[index]);
        } else {
            if (source->count >= source->file_count)
                return 0;
            source->ring_i[index] = source->file_i[source->count];
            source->ring_q[index] = source->file_q[source->count];
        }
        source->count++;
    }
    return 1;
}

static void read_samples(struct source *source, const char *path)
{
    FILE *file = fopen(path, "r");
    if (!file) {
        fprintf(stderr, "long_run: cannot open %s\n", path);
        exit(2);
    }
    int64_t capacity = 1 << 16;
    source->file_i = malloc(capacity * sizeof(int32_t));
    source->file_q = malloc(capacity * sizeof(int32_t));
    int sample_i, sample_q;
    while (fscanf(file, "%d %d", &sample_i, &sample_q) == 2) {
        if (source->file_count == capacity) {
            capacity *= 2;
            source->file_i = realloc(source->file_i, capacity * sizeof(int32_t));
            source->file_q = realloc(source->file_q, capacity * sizeof(int32_t));
        }
        if (!source->file_i || !source->file_q) {
            fprintf(stderr, "long_run: out of memory\n");
            exit(2);
        }
        source->file_i[source->file_count] = sample_i;
        source->file_q[source->file_count] = sample_q;
        source->file_count++;
    }
    fclose(file);
}

/* Decision check against the sent symbols */

struct tracker {
    int known;
    int lag;
    int64_t search_at;
    int64_t wrong;
    int64_t checked;
    int64_t slips;
    int window_errors;
    uint8_t decided_i[DECISION_RING];
    uint8_t decided_q[DECISION_RING];
    uint8_t miss[DECISION_RING];
};

/* Decided symbol n is sent symbol n + LEAD_SYMBOLS - lag */
static int decision_wrong(const struct tracker *tracker, const struct generator *generator, int64_t n, int lag)
{
    int64_t sent = n + LEAD_SYMBOLS - lag;
    if (sent < 0 || sent >= generator->symbols || sent < generator->symbols - SYMBOL_RING)
        return 1;
    int index = (int)(sent & (SYMBOL_RING - 1));
    int slot = (int)(n & (DECISION_RING - 1));
    return tracker->decided_i[slot] != code_of(generator, generator->value_i[index])
        || tracker->decided_q[slot] != code_of(generator, generator->value_q[index]);
}

static int best_lag(const struct tracker *tracker, const struct generator *generator, int64_t last, int center,
                    int *errors)
{
    int best = center;
    *errors = SEARCH_SYMBOLS + 1;
    for (int lag = center - LAG_RANGE; lag <= center + LAG_RANGE; lag++) {
        int count = 0;
        for (int64_t n = last - SEARCH_SYMBOLS + 1; n <= last; n++)
            count += decision_wrong(tracker, generator, n, lag);
        if (count < *errors) {
            *errors = count;
            best = lag;
        }
    }
    return best;
}

static void tracker_restart(struct tracker *tracker)
{
    tracker->known = 0;
    tracker->search_at = -1;
}

/* Keep decision n, and check it when it was decided in lock */
static void tracker_decide(struct tracker *tracker, const struct generator *generator, int64_t n, const struct symbol *symbol)
{
    int slot = (int)(n & (DECISION_RING - 1));
    tracker->decided_i[slot] = (uint8_t)symbol->code_i;
    tracker->decided_q[slot] = (uint8_t)symbol->code_q;
    if (!symbol->lock)
        return;

    /* The delay is found over the first SEARCH_SYMBOLS decisions after lock, which then count */
    if (!tracker->known) {
        if (tracker->search_at < 0)
            tracker->search_at = n + SEARCH_SYMBOLS - 1;
        if (n < tracker->search_at)
            return;
        int errors;
        int lag = best_lag(tracker, generator, n, 0, &errors);
        if (tracker->lag != lag && tracker->checked > 0)
            printf("delay symbol=%" PRId64 " from=%d to=%d\n", n, tracker->lag, lag);
        tracker->lag = lag;
        tracker->known = 1;
        tracker->window_errors = 0;
        for (int64_t m = n - SEARCH_SYMBOLS + 1; m <= n; m++) {
            int miss = decision_wrong(tracker, generator, m, lag);
            tracker->miss[m & (DECISION_RING - 1)] = (uint8_t)miss;
            tracker->window_errors += miss;
            tracker->wrong += miss;
            tracker->checked++;
        }
        tracker->search_at = n;
        return;
    }

    int miss = decision_wrong(tracker, generator, n, tracker->lag);
    tracker->window_errors += miss - tracker->miss[(n - SEARCH_SYMBOLS) & (DECISION_RING - 1)];
    tracker->miss[slot] = (uint8_t)miss;
    tracker->wrong += miss;
    tracker->checked++;

    /* A burst of wrong decisions may be a slip of the symbol timing by whole symbols */
    if (tracker->window_errors > SLIP_ERRORS && n >= tracker->search_at + SEARCH_SYMBOLS) {
        int errors;
        int lag = best_lag(tracker, generator, n, tracker->lag, &errors);
        tracker->search_at = n;
        if (lag != tracker->lag && 2 * errors < tracker->window_errors) {
            printf("slip symbol=%" PRId64 " from=%d to=%d wrong_in_last_%d=%d\n", n, tracker->lag, lag,
                   SEARCH_SYMBOLS, tracker->window_errors);
            tracker->slips++;
            tracker->lag = lag;
            tracker->window_errors = 0;
            for (int64_t m = n - SEARCH_SYMBOLS + 1; m <= n; m++) {
                int again = decision_wrong(tracker, generator, m, lag);
                tracker->miss[m & (DECISION_RING - 1)] = (uint8_t)again;
                tracker->window_errors += again;
            }
        }
    }
}

/* Coefficient figures */

struct figures {
    double feedback_energy;
    double ff_min;
    double ff_max;
    double ff_center;
    int32_t ff_peak;
    int32_t dfe_peak;
};

static double response_cos[RESPONSE_POINTS][FF_TAPS];
static double response_sin[RESPONSE_POINTS][FF_TAPS];

/* Grid over |f| <= 0.5 / T for the T/2-spaced FF taps */
static void response_init(void)
{
    for (int point = 0; point < RESPONSE_POINTS; point++) {
        double frequency = -0.5 + (double)point / (RESPONSE_POINTS - 1);
        for (int tap = 0; tap < FF_TAPS; tap++) {
            double angle = -2.0 * PI * frequency * tap / 2.0;
            response_cos[point][tap] = cos(angle);
            response_sin[point][tap] = sin(angle);
        }
    }
}

static int32_t magnitude_peak(const struct channel *channel, int first, int end)
{
    int32_t peak = 0;
    for (int tap = first; tap < end; tap++) {
        int32_t magnitude_i = abs(channel->coef_i[tap]);
        int32_t magnitude_q = abs(channel->coef_q[tap]);
        if (magnitude_i > peak)
            peak = magnitude_i;
        if (magnitude_q > peak)
            peak = magnitude_q;
    }
    return peak;
}

static struct figures coefficient_figures(const struct channel *channel)
{
    struct figures figures;
    double unity = COEF_UNITY;
    double energy = 0.0;
    for (int tap = FF_TAPS; tap < TAPS; tap++)
        energy += (double)channel->coef_i[tap] * channel->coef_i[tap] + (double)channel->coef_q[tap] * channel->coef_q[tap];
    figures.feedback_energy = energy / (unity * unity);

    figures.ff_min = INFINITY;
    figures.ff_max = 0.0;
    for (int point = 0; point < RESPONSE_POINTS; point++) {
        double real = 0.0;
        double imaginary = 0.0;
        for (int tap = 0; tap < FF_TAPS; tap++) {
            double c_i = channel->coef_i[tap] / unity;
            double c_q = channel->coef_q[tap] / unity;
            real += c_i * response_cos[point][tap] - c_q * response_sin[point][tap];
            imaginary += c_i * response_sin[point][tap] + c_q * response_cos[point][tap];
        }
        double magnitude = sqrt(real * real + imaginary * imaginary);
        if (magnitude < figures.ff_min)
            figures.ff_min = magnitude;
        if (magnitude > figures.ff_max)
            figures.ff_max = magnitude;
    }
    /* Centre of the FF response: the taps' energy-weighted mean index */
    double weight = 0.0;
    double moment = 0.0;
    for (int tap = 0; tap < FF_TAPS; tap++) {
        double power = (double)channel->coef_i[tap] * channel->coef_i[tap] + (double)channel->coef_q[tap] * channel->coef_q[tap];
        weight += power;
        moment += power * tap;
    }
    figures.ff_center = weight > 0.0 ? moment / weight : NAN;
    figures.ff_peak = magnitude_peak(channel, 0, FF_TAPS);
    figures.dfe_peak = magnitude_peak(channel, FF_TAPS, TAPS);
    return figures;
}

/* Sampling instant of symbol n: window start plus NCO fraction less 2.4 n samples, in symbols */
static double sampling_instant(const struct symbol *symbol, int64_t n)
{
    int64_t fifths = 5 * ((symbol->start << FRACTION_BITS) + (symbol->tau & FRACTION_MASK)) - 12 * (n << FRACTION_BITS);
    return (double)fifths / (5.0 * (double)(INT64_C(1) << FRACTION_BITS)) / 2.4;
}

/* Command line */

struct options {
    struct config config;
    const char *samples_path;
    const char *dump_path;
    const char *dump_symbols_path;
    int trace;
    int64_t symbols;
    int64_t every;
    double rolloff;
    double instant;
    double sigma;
    int echo_delay;
    double echo_i;
    double echo_q;
    uint64_t seed;
    int freeze_count;
    int64_t freeze_first[MAX_FREEZE_RANGES];
    int64_t freeze_end[MAX_FREEZE_RANGES];
};

static void usage(void)
{
    fprintf(stderr,
            "usage: long_run [--samples FILE [--trace]] [--freeze FIRST:END]... [--no-leak]\n"
            "                [--symbols N] [--every N] [--rolloff R] [--instant P] [--sigma S] [--seed N]\n"
            "                [--echo-delay SYMBOLS --echo-i GAIN --echo-q GAIN]\n"
            "                [--dump FILE] [--dump-symbols FILE] [--mode M] [--step S] [--mu-ff M] [--mu-fb M] [--kp K] [--ki K]\n"
            "                [--lock-thr T] [--restart-thr T] [--settle S]\n"
            "  experiments:  [--reference-leak-from M] [--dither]\n");
    exit(2);
}

static int64_t integer_argument(const char *text)
{
    char *end;
    long long value = strtoll(text, &end, 0);
    if (*end != '\0')
        usage();
    return value;
}

static double real_argument(const char *text)
{
    char *end;
    double value = strtod(text, &end);
    if (*end != '\0')
        usage();
    return value;
}

static void parse_options(int argc, char **argv, struct options *options)
{
    memset(options, 0, sizeof *options);
    options->config.mode = MODE_256QAM;
    options->config.step = 0x266666;
    options->config.mu_ff = 10;
    options->config.mu_fb = 11;
    options->config.kp = 1;
    options->config.ki = 10;
    options->config.lock_thr = 160;
    options->config.restart_thr = 1200;
    options->config.settle = 160;
    options->config.leak = 1;
    options->symbols = 50000000;
    options->every = 1000000;
    options->rolloff = 0.12;
    options->seed = 1;

    for (int k = 1; k < argc; k++) {
        const char *name = argv[k];
        if (strcmp(name, "--trace") == 0) {
            options->trace = 1;
            continue;
        }
        if (strcmp(name, "--dither") == 0) {
            dither_rounding = 1;
            continue;
        }
        if (strcmp(name, "--no-leak") == 0) {
            options->config.leak = 0;
            continue;
        }
        if (k + 1 >= argc)
            usage();
        const char *value = argv[++k];
        if (strcmp(name, "--samples") == 0)
            options->samples_path = value;
        else if (strcmp(name, "--dump") == 0)
            options->dump_path = value;
        else if (strcmp(name, "--dump-symbols") == 0)
            options->dump_symbols_path = value;
        else if (strcmp(name, "--symbols") == 0)
            options->symbols = integer_argument(value);
        else if (strcmp(name, "--every") == 0)
            options->every = integer_argument(value);
        else if (strcmp(name, "--rolloff") == 0)
            options->rolloff = real_argument(value);
        else if (strcmp(name, "--instant") == 0)
            options->instant = real_argument(value);
        else if (strcmp(name, "--echo-delay") == 0)
            options->echo_delay = (int)integer_argument(value);
        else if (strcmp(name, "--echo-i") == 0)
            options->echo_i = real_argument(value);
        else if (strcmp(name, "--echo-q") == 0)
            options->echo_q = real_argument(value);
        else if (strcmp(name, "--sigma") == 0)
            options->sigma = real_argument(value);
        else if (strcmp(name, "--seed") == 0)
            options->seed = (uint64_t)integer_argument(value);
        else if (strcmp(name, "--mode") == 0)
            options->config.mode = (int)integer_argument(value);
        else if (strcmp(name, "--step") == 0)
            options->config.step = integer_argument(value);
        else if (strcmp(name, "--mu-ff") == 0)
            options->config.mu_ff = (int)integer_argument(value);
        else if (strcmp(name, "--mu-fb") == 0)
            options->config.mu_fb = (int)integer_argument(value);
        else if (strcmp(name, "--kp") == 0)
            options->config.kp = (int)integer_argument(value);
        else if (strcmp(name, "--ki") == 0)
            options->config.ki = (int)integer_argument(value);
        else if (strcmp(name, "--lock-thr") == 0)
            options->config.lock_thr = integer_argument(value);
        else if (strcmp(name, "--restart-thr") == 0)
            options->config.restart_thr = integer_argument(value);
        else if (strcmp(name, "--settle") == 0)
            options->config.settle = integer_argument(value);
        else if (strcmp(name, "--reference-leak-from") == 0)
            reference_leak_from_mu = (int)integer_argument(value);
        else if (strcmp(name, "--freeze") == 0) {
            long long first, end;
            if (options->freeze_count == MAX_FREEZE_RANGES || sscanf(value, "%lld:%lld", &first, &end) != 2)
                usage();
            options->freeze_first[options->freeze_count] = first;
            options->freeze_end[options->freeze_count] = end;
            options->freeze_count++;
        } else
            usage();
    }
}

static int frozen_at(const struct options *options, int64_t n)
{
    for (int range = 0; range < options->freeze_count; range++)
        if (options->freeze_first[range] <= n && n < options->freeze_end[range])
            return 1;
    return 0;
}

/* Reports */

struct report {
    int64_t restarts;
    int64_t lost;
    int64_t first_lock;
    double lock_instant;
    int64_t mse_history[MSE_HISTORY];
    int64_t pending_restart;
    int pending_count;
    int64_t pending_mse[MSE_HISTORY];
    int64_t pw_sum;
    int64_t pw_count;
};

/* The decision figures need the sent symbols, so a sample file has none (tracker NULL) */
static void print_status(const char *tag, int64_t number, const struct channel *channel, struct report *report,
                         const struct tracker *tracker, double instant)
{
    struct figures figures = coefficient_figures(channel);
    double mean_pw = report->pw_count > 0 ? (double)report->pw_sum / report->pw_count : NAN;
    printf("%s symbol=%" PRId64 " lock=%d mse=%" PRId64 " mean_pw=%.4f restarts=%" PRId64 " fb_energy=%.6e ff_min=%.6f"
           " ff_max=%.6f ff_center=%.4f ff_peak=%d dfe_peak=%d instant=%+.6f",
           tag, number, channel->lock, channel->mse, mean_pw, report->restarts, figures.feedback_energy, figures.ff_min,
           figures.ff_max, figures.ff_center, figures.ff_peak, figures.dfe_peak, report->first_lock < 0 ? 0.0 : instant - report->lock_instant);
    if (tracker)
        printf(" wrong=%" PRId64 " slips=%" PRId64, tracker->wrong, tracker->slips);
    printf("\n");
    report->pw_sum = 0;
    report->pw_count = 0;
}

static void print_mse_list(const char *label, const int64_t *values, int count)
{
    printf(" %s=", label);
    for (int k = 0; k < count; k++)
        printf(k ? ",%" PRId64 : "%" PRId64, values[k]);
}

static void flush_restart(struct report *report)
{
    if (report->pending_restart < 0)
        return;
    printf("after_restart symbol=%" PRId64, report->pending_restart);
    print_mse_list("mse", report->pending_mse, report->pending_count);
    printf("\n");
    report->pending_restart = -1;
}

static void trace_symbol(int64_t n, const struct symbol *symbol)
{
    printf("sym %" PRId64 " %d %d %d %d %d %" PRId64 " %" PRId64 " %" PRId64 " %" PRId64 " %" PRId64 " %d %d %d %" PRId64 "\n",
           n, symbol->y_i, symbol->y_q, symbol->code_i, symbol->code_q, symbol->perr, symbol->tau, symbol->start,
           symbol->integ, symbol->te, symbol->mse, symbol->lock, symbol->locked, symbol->restart, symbol->need);
}

static double seconds_now(void)
{
    struct timespec now;
    clock_gettime(CLOCK_MONOTONIC, &now);
    return now.tv_sec + now.tv_nsec * 1e-9;
}

int main(int argc, char **argv)
{
    struct options options;
    parse_options(argc, argv, &options);
    response_init();

    static struct channel channel;
    channel_init(&channel, &options.config);

    static struct source source;
    static struct generator generator;
    if (options.samples_path) {
        read_samples(&source, options.samples_path);
        printf("stream mode=%d leak=%d file=%s samples=%" PRId64 "\n", options.config.mode, options.config.leak,
               options.samples_path, source.file_count);
    } else {
        generator_init(&generator, options.config.mode, options.rolloff, options.instant, options.sigma, options.seed);
        if (options.echo_delay < 0 || options.echo_delay + PULSE_TAPS >= SYMBOL_RING) {
            fprintf(stderr, "long_run: an echo delay of %d symbols is out of range\n", options.echo_delay);
            return 2;
        }
        generator.echo_delay = options.echo_delay;
        generator.echo_i = options.echo_i;
        generator.echo_q = options.echo_q;
        source.generator = &generator;
        printf("stream mode=%d leak=%d rolloff=%.4f instant=%.4f sigma=%.4f echo=%d:%.4f:%.4f seed=%" PRIu64
               " scale=%.6f symbols=%" PRId64 " mu_ff=%d mu_fb=%d reference_leak_from=%d dither=%d\n", options.config.mode,
               options.config.leak, options.rolloff, options.instant, options.sigma, options.echo_delay, options.echo_i,
               options.echo_q, options.seed, generator.scale, options.symbols, options.config.mu_ff, options.config.mu_fb,
               reference_leak_from_mu, dither_rounding);
    }
    if (options.dump_path) {
        source.dump = fopen(options.dump_path, "w");
        if (!source.dump) {
            fprintf(stderr, "long_run: cannot write %s\n", options.dump_path);
            return 2;
        }
    }

    if (options.dump_symbols_path && source.generator) {
        generator.dump = fopen(options.dump_symbols_path, "w");
        if (!generator.dump) {
            fprintf(stderr, "long_run: cannot write %s\n", options.dump_symbols_path);
            return 2;
        }
    }

    static struct tracker tracker;
    tracker_restart(&tracker);
    static struct report report;
    report.first_lock = -1;
    report.pending_restart = -1;

    double begin = seconds_now();
    int64_t n = 0;
    int was_locked = 0;
    struct symbol symbol;
    for (; source.generator == NULL || n < options.symbols; n++) {
        if (!source_fill(&source, channel_need(&channel)))
            break;
        channel.frozen = options.freeze_count > 0 && frozen_at(&options, n);
        channel_step(&channel, source.ring_i, source.ring_q, &symbol);
        if (options.trace)
            trace_symbol(n, &symbol);

        /* MSE around restarts */
        if (report.pending_restart >= 0) {
            report.pending_mse[report.pending_count++] = symbol.mse;
            if (report.pending_count == MSE_HISTORY)
                flush_restart(&report);
        }
        if (symbol.restart) {
            flush_restart(&report);
            report.restarts++;
            report.lost += symbol.lock;
            printf("restart symbol=%" PRId64 " lock=%d lost_lock=%d", n, symbol.lock, symbol.lock);
            print_mse_list("mse_before", report.mse_history, MSE_HISTORY);
            printf(" mse=%" PRId64 "\n", symbol.mse);
            report.pending_restart = n;
            report.pending_count = 0;
        }
        memmove(report.mse_history, report.mse_history + 1, (MSE_HISTORY - 1) * sizeof(int64_t));
        report.mse_history[MSE_HISTORY - 1] = symbol.mse;
        report.pw_sum += symbol.pw;
        report.pw_count++;

        /* Decisions */
        const struct tracker *decisions = NULL;
        if (source.generator) {
            tracker_decide(&tracker, &generator, n, &symbol);
            if (symbol.restart)
                tracker_restart(&tracker);
            decisions = &tracker;
        }

        /* Status */
        if (symbol.lock && !was_locked) {
            double instant = sampling_instant(&symbol, n);
            if (report.first_lock < 0) {
                report.first_lock = n;
                report.lock_instant = instant;
            }
            print_status("lock", n, &channel, &report, decisions, instant);
        }
        was_locked = symbol.lock;
        if (options.every > 0 && (n + 1) % options.every == 0)
            print_status("check", n + 1, &channel, &report, decisions, sampling_instant(&symbol, n));
    }
    double seconds = seconds_now() - begin;
    flush_restart(&report);

    if (options.trace) {
        for (int tap = 0; tap < TAPS; tap++)
            printf("coef %d %d %d\n", tap, channel.coef_i[tap], channel.coef_q[tap]);
        printf("final mse=%" PRId64 "\n", channel.mse);
    }
    printf("end symbols=%" PRId64 " first_lock=%" PRId64 " restarts=%" PRId64 " lost_lock=%" PRId64, n, report.first_lock,
           report.restarts, report.lost);
    if (source.generator)
        printf(" slips=%" PRId64 " wrong=%" PRId64 " checked=%" PRId64 " clipped=%" PRId64, tracker.slips, tracker.wrong,
               tracker.checked, generator.clipped);
    printf(" seconds=%.2f rate=%.0f\n", seconds, seconds > 0 ? n / seconds : 0.0);
    if (source.dump)
        fclose(source.dump);
    if (generator.dump)
        fclose(generator.dump);
    return 0;
}
